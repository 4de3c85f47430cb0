==========================
Coelacanth-INS unit buses
==========================

The top level (rtl/ins.sv) wires the units together with the buses below.
Every bus is on the core clock, one transfer per cycle, with no
backpressure. Field positions of the tag, descriptor and BIST buses are
parameters in ``ins_pkg``.

Clocks, resets and test
=======================

Every core unit runs on ``core_clk`` (``clk``, or ``tck`` in ``scan_mode``)
and ``core_rst_n`` (synchronized ``rst_n``). ``test_en`` (``scan_en``) goes
to the test enable of every clock gate except those of the SRAM read
registers, which take ``read_test_en`` (``scan_en | scan_mode``). ``clear``
is a one-cycle pulse from ``ins_ctrl`` after each core reset and after each
memory test: the canceller releases every tracker, the allocator drops its
request list, reservations and queued flag changes, the output stage drops
pending flag changes and sweeps the flag memory, and the statistics banks
sweep their macros and restart the warm-up count. ``sweep_busy`` is high
from the cycle after ``clear`` until the sweep has written its last word.

Input stage to canceller (``s_``)
=================================

``s_valid`` marks a taken sample ``s_i``, ``s_q``. ``s_tag`` says what the
sample is, and also carries two events that may come with ``s_valid`` low.

.. list-table::
   :header-rows: 1

   * - tag field
     - meaning
   * - ``FRAME_START``
     - this sample starts a frame; ``TAPER`` (effective taper code, 0 when
       the taper is longer than the prefix), ``SCALE`` (the frame's
       ``FFT_SCALE``) and ``FRAME`` (frame number) are valid with it
   * - ``PRE``
     - prefix sample ``cp - T + m`` with ``IDX`` = ``m``
   * - ``WIN``
     - window sample with ``IDX`` = ``j`` (0 to 2047)
   * - ``FILL``
     - event: finish the open frame with zeros from this cycle on; the
       sample that carries it, if any, is in no frame
   * - ``FLUSH``
     - event: send three flush frames once any fill has ended

A sample can be ``FRAME_START`` together with ``PRE`` or ``WIN``.

Canceller to window (``r_``)
============================

``r_valid``, ``r_i``, ``r_q`` are the residual of the ``s_`` sample of a fixed
number of cycles before, and ``r_tag`` is that sample's tag, delayed
by the same number of cycles, events included.

Tracker control
===============

``grant_valid`` (one cycle, from the allocator) reserves tracker
``grant_tracker`` for ``grant_bin``. It starts at the first frame start that
enters the canceller after the pulse. At each frame start the canceller
pulses ``event_valid`` within four cycles, with ``event_start`` (trackers
started) and ``event_retire`` (trackers retired) and ``event_frame`` (the
frame number). ``tracker_active`` shows the active trackers.

Window to FFT (``w_``)
======================

``w_tick`` marks a window sample ``w_i``, ``w_q`` (after the taper), a fill
sample or a flush sample. ``w_first`` marks index 0 of each frame.
``w_desc`` (``REAL``, ``ERASED``, ``FLUSH``, ``FRAME``, ``SCALE``; ``HIT`` and
``FB`` are 0) is valid with every tick of the frame. ``ERASED`` can rise in
mid-frame when a fill starts, so the FFT takes the descriptor with the
frame's last tick (index 2047), and the frame's ``SCALE`` bits are constant
from its first tick. Fill and flush ticks come one per
cycle. ``flush_done`` pulses when the last flush tick has been sent.

FFT to impulse test and symbol buffer (``f_``)
==============================================

``f_tick`` marks one FFT output in bit-reversed order, ``f_first`` marks
output position 0, and ``f_desc`` is valid with ``f_first`` and describes the
frame these outputs belong to. Outputs that belong to no frame (those that
come out after a reset before the first frame has gone through) carry
``REAL`` = 0.

Impulse decision (``d_``)
=========================

``d_valid`` pulses once for every frame on ``f_``, at most three cycles after
its last ``f_tick``, with ``d_hit`` and ``d_fb`` (the bin floor after the
frame's update). Frames that are not tested (not real, erased or flush) give
``d_hit`` = 0 and the unchanged floor.

Symbol buffer to statistics (``b_``)
====================================

``b_valid`` marks one bin ``b_bin`` (natural order), ``b_i``, ``b_q``, with
the frame's descriptor ``b_desc`` (``HIT`` and ``FB`` filled in) on every
bin. Bin 0 of a frame leaves no earlier than four cycles after the frame's
last ``f_tick``.

Statistics to output (``o_``) and requests
==========================================

``o_valid`` marks a bin of a real frame that is not a flush frame, with
``o_erasure`` and ``o_frame``. ``req_valid`` marks a request with
``req_bin`` and ``req_power`` (the bin's ``P``), at most one a cycle, in bin
order. ``pass_end`` pulses once after the last request of each real,
non-flush frame could have been raised.

Flag changes (``chg_``)
=======================

``chg_valid`` marks one change a cycle: the ingress flag of ``chg_bin``
becomes ``chg_value`` from frame ``chg_frame`` on. The output stage takes one
every cycle.

Memory BIST
===========

``bist_cmd`` is broadcast from ``ins_mbist`` to a collar in every SRAM
wrapper.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``EN``
     - BIST owns the macros (the collars drive ``*_BIST_EN`` from it)
   * - ``VALID``
     - an operation this cycle
   * - ``WRITE``
     - write (else read)
   * - ``PORT_B``
     - two-port macros: the operation is on port B (else A)
   * - ``DATA``
     - background: the word is all ``DATA``; a read compares against it
   * - ``COMPARE``
     - a read whose data is compared
   * - ``CLEAR``
     - clear the sticky fail bit
   * - ``ADDR``
     - 9-bit address; a 256-word macro ignores operations with bit 8 set

The sequencer leaves one cycle with no operation on each side of every
change of ``EN``. The collar compares the registered read data when it
returns and keeps a sticky ``bist_fail``.

SRAM wrappers
=============

``ins_sram_2p`` (parameters ``WORDS``, ``BITS``) writes on port A and reads on
port B. ``ins_sram_1p`` (same parameters) has one port. A read issued in cycle
``t`` (enable and address applied in ``t``) returns its word on ``rd_data``
in cycle ``t + 2``, from a register at the macro's output pins. A write in
cycle ``t`` is seen by reads issued from ``t + 1`` on. The two-port wrapper
asserts that no cycle reads the address that the other port writes.
