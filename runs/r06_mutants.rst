==========================
r06: mutants and coverage
==========================

The sign-off tool's mutant check draws 30 mutants over all modules and 20
more in control logic, and the bench must catch 85% and 70% of them.
Coverage is measured on the same twelve bench runs.

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
     - note
   * - 561984a
     - 19 of 30 (63%)
     - 14 of 20
     - 3 more proved equivalent and replaced
   * - d34b656
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - new bench phases, no design change

Survivors and the tests that now catch them
  An early start after fewer than 1024 window samples (the fill length's top
  bit), a frame whose stage-5 twiddle product alone clamps (read back in
  ``FFT_SAT``), a burst near an odd ``HIT_THR`` (each bit of the serial
  threshold product), a negative clamp in FFT stage 0, a residual clamp in
  the canceller, packets in each of the first six ring cycles after a ring
  reset, and symbol starts while a memory test runs with ``CTRL.enable`` set.

Still surviving
  * Bank 3's collar releasing the functional enables one cycle early after a
    memory test: the block is disabled then and the clear sweep starts
    several cycles later, so no access uses that cycle.
  * Bank 3's ``u_mv`` read enable stuck on: in the macro model it only puts
    written data on the output, which the statistics never read.
  * ``REFUSED_COUNT`` saturation: about 64,500 refusals, some 4,000 frames.
  * ``STATUS`` bit 5 missing bank 0's ``u_pp`` fail bit: the bench cannot
    make a macro fail.

Still surviving in control logic (the same four in r08)
  * The output stage never storing a pending change's frame number
    (``chg_valid && slot[e]`` stuck at 0 for ``pending_frame``). The same
    fault written into a scratch copy of the RTL (``pending_frame[e]`` held
    instead of loaded) fails five bench runs in the sign-off simulator
    (``workload``, ``acquire``, ``offcentre``, ``reset_traffic``, ``bist``,
    each on an ``out_ingress`` set one frame early). Why the sign-off tool's
    mutant of that condition survives was not found.
  * The symbol buffer taking FFT ticks before the first frame start after a
    reset (``framed`` stuck at 1 in ``take_tick``). Written into a scratch
    copy of the RTL, it passes all twelve runs. The FFT emits no tick before
    its first frame start, so no input sequence reaches this case.
  * Bank 0's ``u_pp`` collar ignoring the port-B bit of a command: the
    macro has one port, and our reading is that port-B steps then repeat
    the same patterns on port A, which pass. This was not examined further.
  * Tracker 0's clock gate enabled all the time: it only costs clock power,
    which the bench does not observe.

Coverage on fbbda5d: 99.0% of lines and 98.7% of branches (bar 90%).

The run record "r09: mutants, the eight survivors of r06/r08" takes up
these survivors again.
