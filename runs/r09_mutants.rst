=============================================
r09: mutants, the eight survivors of r06/r08
=============================================

Run on the working tree on top of 0d00769, which was then committed with
this record. The sign-off mutant draw is the
same as in r06 and r08 (30 mutants over all modules, 20 in control logic,
bars 85% and 70%). Neither the RTL nor the draw was changed. All changes
are in the bench, the SRAM models it simulates and the project's simulator
file list.

How the bench sees inside the macros
====================================

The sign-off tool's design check rejects any ``bind`` or ``dut.`` reference
in the bench files, so checkers bound into the design cannot stand in
design.json::

    FAIL  design       13 of 14 items passed
      fail bench/inside: 11 places where the bench reaches inside the design:
      tb/ins_watch.sv:308 bind RM_IHPSG13_2P_512x32_c2_bm_bist, ...

The tool does take a macro's own simulation model from its ``[[macro]]``
entry, and such a model may read variables of a package in the bench. The
project therefore models the five SRAM types itself (tb/ins_sram_models.sv). Each
model has the kit's pins, wraps the kit's behavioural core, and adds:

* the access rules of the macro, checked on the pins the core acts on: no
  read and write on one port in one cycle, no write on one port to the word
  the other port reads, MEN and BIST_MEN low in the cycle on each side of
  every BIST_EN change, and exactly five reads and five writes of every word
  per port in one memory test (none on port B of a single-port macro);
* a fault that holds bit 0 of port-A read data at 1 while the bench sets the
  macro's bit in ``ins_watch::fault``.

A model finds its fail bit from its instance path, which keeps its RTL
spelling in the tool's flattened mutant netlist and gets a ``u_`` prefix in
its gate netlists. Every run first checks that each of the 19 macros has
exactly one model. The project's simulator takes the same models
(tools/sim.mk).

Each of the five ``[[macro]]`` entries of signoff/ins.toml names the
models::

    model = ["tb/ins_sram_models.sv"]

Without these lines the bench check fails in all 12 runs at 220 ns ("macro
with fail bit 0 has 0 checking models, expected 1"), which is how the
presence check was seen to fail.

Three checks can only be bound into the RTL. They stand in
tb/ins_rtl_probes.sv, which only the project's simulator file list takes,
beside the REFUSED_COUNT preload in tb/ins_counter_preload.sv. In the
tool's builds the bench prints a NOTE line for each instead.

Survivors and what catches them now
===================================

.. list-table::
   :header-rows: 1

   * - survivor (mutant number in this draw)
     - sign-off tool
     - project's simulator
     - test or reason
   * - STATUS bit 5 without bank 0's ``u_pp`` fail bit (29)
     - caught, ``bist_tap``
     - caught
     - faulty macros through the memory test
   * - bank 0's ``u_pp`` collar ignoring the port-B bit (96)
     - caught, ``bist``
     - caught
     - model counts 5,120 port-A reads, expected 2,560
   * - bank 3's ``u_mv`` read enable held on (19)
     - caught, ``reset_ring``
     - caught
     - model sees a read and a write in one cycle
   * - output stage not storing a change's frame (94)
     - caught, ``ring_tap``
     - caught
     - tone traffic
   * - tracker 0's clock gate held open (102)
     - survives
     - caught
     - clock-gate probe
   * - REFUSED_COUNT saturation (22)
     - survives
     - caught
     - counter preload
   * - bank 3's collar releasing the enables a cycle early (5)
     - survives
     - passes
     - no access arrives in that cycle (collar probe)
   * - symbol buffer taking ticks before the first frame start (112)
     - survives
     - passes
     - such ticks only write words that are never read (fill probe)

Memory test status. The new ``bist_tap`` phase D3 first gives each macro a
fault alone and waits for STATUS.bist_failed (the bit follows the fail bits
while the test runs, so the test is ended by a core reset once it shows).
It then runs five whole tests with the macros grouped by the bits of (fail
bit + 1), and requires MBIST_STATUS bits 18:0 to equal the group exactly, so
every macro shows its own pattern and no other bit is set.

The pending-frame mutant. The tool's mutant is not the fault that r06 wrote
by hand. The unrolled loop gives one enable per table entry, and the drawn
mutant (read in mutated.v of the mutant run) holds only entry 2's frame
number. Entry 2 is used only while three flag changes wait at once, which
no earlier run reached, while the hand-written fault held every entry. The
new ``ring_tap`` phase "D2 ingress flags while two trackers start and retire
in turn" sends two carriers at bins 300 and 1200 for nine frames with
PERS_LIMIT 1, LOCK_THR at its top and RETIRE_SYMS 1, so both trackers start
and retire in turn (6 starts and 4 retirements), reads TRACKER_ACTIVE and
TRACKER_BIN in each frame, and checks out_ingress of every bin. Against the
mutant::

    BENCH FAIL at 601327.246 ns: tone traffic: bin 300 of frame 5 has out_ingress 1, expected 0
    BENCH FAIL at 648733.042 ns: tone traffic: bin 300 of frame 8 has out_ingress 0, expected 1

REFUSED_COUNT. About 64,500 refusals, some 4,000 frames, reach the top of
the counter, far beyond the bench's time. In the project's simulator the
``acquire`` run loads the counter with 0xFFF8 before its case, and the case's
15 refusals carry it into saturation. The tool's bench may not reach the
register, so there the run prints "NOTE REFUSED_COUNT saturation not
tested" and the mutant survives.

Tracker 0's clock gate. The mutant only costs clock power: a free tracker
drives zero into the canceller, and a start loads its state again, so no
output changes. The probe checks
that a tracker's clock gate stays shut while the bench knows the tracker is
free (after a reset, before the block is enabled, and after a memory test).
It binds to the gate cell, so it runs in the project's simulator only.

Bank 3's collar. The mutant drops ``bist_en`` from the collar's ``block``,
so the functional enables come back in the first cycle after BIST_EN falls
instead of the second. Only a functional request in that cycle could show
it. The sequencer lowers BIST_EN in its tail state and waits 8 drain cycles
before its done pulse. The core's clear, and with it the clear sweep,
follows 10 cycles after BIST_EN fell at the sequencer and 7 cycles after
the cycle in question. The block cannot be enabled in between, because the
core is not ready while the test runs or its done pulse is high.
The collar probe checks in every run that no functional request reaches a
macro wrapper while its collar holds the enables low, which covers that
cycle, and it never fired.

The symbol buffer's ``framed``. r06 took it that the FFT emits no tick
before its first frame start. That is wrong: the FFT ticks through its
pipeline fill, and a first probe on that assumption failed at once in
``floor``, ``acquire``, ``offcentre`` and ``workload`` (first at 7,462 ns). The mutant sets ``framed`` on the
first fill tick, so the buffer takes the fill ticks. A taken tick before
the first frame start only writes, because reads wait for the read enable
that only a frame start sets, and the first frame then writes every word.
The fill probe checks in every run that each read finds a word written at
or after the first frame start since reset, so the extra writes are never
read. No formal proof was made for this or for the collar.

Checks seen to fail
===================

Each was run in the project's simulator on a scratch copy of rtl/ with one
hand edit (build/h1/faults/).

.. list-table::
   :header-rows: 1

   * - check
     - hand edit
     - run
     - result
   * - counter preload
     - saturation test against 0xFBFF (mutant 22)
     - ``acquire``
     - "CHECK_READ of 22 gives 0007, expected ffff"
   * - clock-gate probe
     - tracker ``busy`` held at 1 (as mutant 102)
     - ``reset_ring``
     - "clock gate of free tracker 0 is open", 25 errors
   * - model: read and write in one cycle
     - single-port read enable without ``!we`` (as mutant 19)
     - ``workload``
     - 25 errors from 247 ns on
   * - model: operations per test
     - collar ignores the port-B bit (as mutant 96)
     - ``bist``
     - 25 errors
   * - memory test status
     - STATUS.bist_failed without fail bit 15 (as mutant 29)
     - ``bist_tap``
     - "memory test with fail bit 15 alone: STATUS still 000a"
   * - tone traffic
     - entry 2 of the pending table keeps its frame (as mutant 94)
     - ``ring_tap``
     - the two lines above
   * - collar probe
     - sequencer ends the test at its exit state, without tail and drain
     - ``bist``
     - 18 errors, the clear sweep reaches the statistics banks while blocked
   * - fill probe
     - symbol buffer reads at every frame start
     - ``workload``
     - "symbol buffer reads word 0, unwritten since the first frame start"

Results
=======

.. list-table::
   :header-rows: 1

   * - tree
     - all modules
     - control logic
     - lines / branches
   * - r08 (cb225a4)
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - 99.0% / 98.7%
   * - working tree on top of 0d00769, with the model lines
     - 28 of 30 (93%)
     - 18 of 20 (90%)
     - 99.0% / 98.7%

From the mutant run::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
      note: survivor 5 (all): rtl/ins_sram_collar.sv:89: u_stats.u_bank3.u_pp.u_collar.bist_en stuck at 0 ...
      note: survivor 22 (all): rtl/ins_regs.sv:141: bit 10 of a constant inverted in 'refused_count != 16'hFFFF' ...
      note: survivor 102 (control): rtl/ins_tracker.sv:273: 'active_state || start_lookup || start_0' stuck at 1 ...
      note: survivor 112 (control): rtl/ins_symbuf.sv:62: u_symbuf.framed stuck at 1 ...

Bench times. The tool's Verilator runs take 7.9 to 9.4 s for all 12 runs
(``rtl_simulation_s``, limit 40 s). The longest are ``reset_min`` (1.7 s)
and ``bist_tap`` (1.1 s). In the project's simulator, which compiles for
each run, the 12 runs took 19 s with ``make -j 4 bench``, from 1.4 s
(``reset_ring``) to 11.9 s (``reset_min``).

What was run
============

* ``make bench BENCH_DIR=build/h1/bench``: 12 of 12 pass, with the probes
  and the preload active.
* ``signoff run ... --only lock,design,bench``: on the scratch copy, PASS
  (design 14 of 14, bench 17 of 17); on the committed signoff/ins.toml,
  bench fails in every run as described above.
* ``signoff run ... --only lock,design,bench,mutants,coverage`` on the
  scratch copy: the figures above, 11 min 34 s with 4 threads.
* ``signoff run ... --only gatesim`` on the scratch copy, on the committed
  build/ins netlists: PASS, 24 of 24 items, 6 min 11 s. The models find all
  19 macros there and the fault phases pass. The gate netlists were not
  rebuilt for this change.

Open
  * signoff/ins.toml needs the five ``model`` lines before the committed
    configuration passes.
  * Mutants 22 and 102 are caught only in the project's simulator, and the
    tool still counts them as survivors.
  * Mutants 5 and 112 stay survivors. The reasons rest on the probes over
    the bench's runs and on reading the RTL, not on a proof.
