======================================
Coelacanth-INS interface specification
======================================

This page gives everything that can be seen at the ports and registers of
``ins``. The data path and its arithmetic are in the design specification
(doc/spec.rst).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     - async; ``tck`` in scan mode
     - core reset, active low
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - ``clk``
     - sample, signed
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - sample present
   * - ``in_sym_start``
     - in
     - 1
     - ``clk``
     - first sample of a cyclic prefix (with ``in_valid``)
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk``
     - bin value, signed
   * - ``out_bin``
     - out
     - 11
     - ``clk``
     - bin index, natural order
   * - ``out_erasure``
     - out
     - 1
     - ``clk``
     - bin erased: hit frame, erased frame or deviation, and in releases
       1.1 and 2.0 also every bin with ``out_ingress`` = 1
   * - ``out_ingress``
     - out
     - 1
     - ``clk``
     - a tracker is active on this bin for this frame
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - the other ``out_`` ports hold a bin
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async; ``tck`` in scan mode
     - ring node reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the upstream node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the downstream node
   * - ``tck``
     - in
     - 1
     - 
     - TAP clock, 20 MHz; scan shift clock
   * - ``trst_n``
     - in
     - 1
     - async; ``tck`` in scan mode
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck`` rise
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck`` rise
     - TAP output, launched on the rising edge
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: ``tck`` clocks every scanned flop, resets from ports
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``tck``
     - scan chain ends

In scan mode (``scan_mode`` high) the reset synchronizers are bypassed and
``rst_n``, ``ring_rst_n`` and ``trst_n`` reach the flops of their domains
directly, on ``tck``. The tester then drives them like ``scan_en``: a reset
may change only from the rising edge of ``tck`` to half a period after it
(0 to 25 ns at 20 MHz), counted like every port budget from the mean clock
arrival at the block's registers. Release 2.1 is timed for that window,
with recovery and removal at every flop that a reset reaches (at least
+0.105 ns of removal at the fast corner). Release 2.0 was not: at the fast
corner a release of ``rst_n`` or ``ring_rst_n`` must come at least 0.052 or
0.086 ns after the start of that window, or the first synchronizer stage
can miss its removal time.

Sample and bin streams
======================

A sample is taken in a cycle with ``in_valid`` high while the block is
accepting or in a framing fill (design specification, input stage). There
is no backpressure and no sample is refused otherwise. ``out_valid`` marks
each bin for one cycle. Bins leave in natural order 0 to 2047, each with a
tick of a later frame (design specification, "Output", Latency), so the bin
stream pauses wherever the input stream pauses. The prefix of a later frame
can therefore fall inside a frame's bins, as that of frame ``n + 3`` falls
between bins 2006 and 2007 of frame ``n``.

Register ring
=============

Packets
-------

Ring words are 16 bits wide and travel with ``ring_*_valid``. A packet is two
words in consecutive cycles: a header and a data word. The ring master leaves
at least two idle cycles between packets.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - kind: 01 read request, 10 write request, 11 response, 00 other
   * - 13:8
     - hop count (requests); status (responses: bit 8 accepted)
   * - 7:0
     - register address

* A request with hop count 0 is for this node. It is taken off the ring (not
  forwarded), and the node later inserts a response packet.
* A request with a nonzero hop count is forwarded with the count reduced by
  one. Responses and kind 00 packets are forwarded unchanged.
* A response has kind 11, bit 8 set when the access was done and clear when
  it was not accepted, bits 13:9 zero, and the request's address. Its data
  word is the read data, the write data for a write, or 0 when not accepted.

Forwarded words leave two ``ring_clk`` cycles after they arrive. The node
inserts a response only into a gap: when nothing is waiting to be forwarded
and no packet is arriving. Words that arrive while a response is being sent
are held (up to two) and sent right after it, so packet order through the
node is kept and no word is lost while the master keeps its two-cycle gaps.
Packets may also arrive back to back, as the output of another copy of the
block sends them, and none is lost then either.

A packet that arrives while the node is in reset, or whose first word arrives
before the node has seen an idle cycle after its reset, is dropped whole.

Accesses
--------

* One access is in flight at a time. An access is in flight until its
  handshake is at rest, and a request sent after the previous response has
  arrived is accepted. A request for this node that arrives
  while an access is in flight, while the core is in reset, or before the
  core has seen the node's request line low after a ring reset, is answered
  as not accepted. Nothing is written.
* The request's address, data and write bit are held from the request until
  the core has seen the request line low, so a ring reset in mid-access either
  lets the write complete intact or stops it before the core takes it.
* A write to a read-only or unmapped address is accepted and has no effect.
  A read of an unmapped address returns 0.
* A write lands in the core register file in one ``clk`` cycle. A register
  written while the core uses it takes the new value from the next cycle,
  except the framing settings (``CP_LEN``, ``TAPER``, ``FFT_SCALE``), which are
  copied at each frame start and so take effect at the next frame.
* The loop settings (``MU``, ``TRIM_STEP``, ``TRIM_INTERVAL``, ``LOCK_THR``,
  ``RETIRE_SYMS``) can be written at any time and take effect from the next
  cycle.
* The settings read by the units after the FFT (``GUARD``, ``PERS_THR``,
  ``PERS_LIMIT``, ``HIT_THR``, ``FLOOR_SHIFT``, ``FLOOR_MIN_LO``,
  ``FLOOR_MIN_HI``, ``STAT_SHIFT``, ``ERASE_K2``, ``WARMUP``) must be written
  only while the block is idle (disabled and flushed). A write to one of them
  during traffic takes effect at a frame that is not defined.
* ``HIT_COUNT``, ``REFUSED_COUNT``, ``FFT_SAT``, ``FLOOR_LO`` and
  ``FLOOR_HI`` are exact only while the block is idle. Read during traffic,
  they may not yet include the frames in flight.

Register map
------------

All registers are 16 bits. Fields not listed read 0. Reset values apply after
``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x1C5A
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``enable``
   * - 0x02
     - ``STATUS``
     - RO
     - 
     - bit 0 accepting (enabled, and no framing fill, flush or sweep
       running), 1 idle (disabled and flushed), 2 sweep running,
       3 BIST running, 4 BIST done (until the next test start or a core
       reset), 5 BIST failed (any macro)
   * - 0x03
     - ``CP_LEN``
     - RW
     - 0
     - 9:0 prefix length in samples, 0 to 640 (larger values read back
       as written and act as 640)
   * - 0x04
     - ``TAPER``
     - RW
     - 0
     - 1:0 taper length: 0, 8, 16 or 32 samples
   * - 0x05
     - ``FFT_SCALE``
     - RW
     - 0x07FF
     - 10:0 stage ``s`` halves when bit ``s`` is 1
   * - 0x06
     - ``MU``
     - RW
     - 9
     - 3:0 LMS step ``2^-MU``
   * - 0x07
     - ``TRIM_STEP``
     - RW
     - 0
     - 15:0 0: the frequency estimate changes no frequency word, so a
       tracker that starts with 0 keeps its bin centre and one that has
       been changed keeps the word its last change set; any other value
       lets the estimate set the word
   * - 0x08
     - ``TRIM_INTERVAL``
     - RW
     - 8
     - 3:0 read and written only; the frequency estimate does not use it
   * - 0x09
     - ``LOCK_THR``
     - RW
     - 64
     - 15:0 lock threshold on ``|A_I| + |A_Q|``. It must lie above the
       value that data alone leaves in a tracker's bin. In the reference
       model at ``MU`` 9 that value averages 1/25 of the data's rms at
       ``in_i`` and exceeds 1/16 of it in one frame in ten.
   * - 0x0A
     - ``RETIRE_SYMS``
     - RW
     - 4
     - 3:0 frames below threshold before retiring (0 never)
   * - 0x0B
     - ``GUARD``
     - RW
     - 4
     - 7:0 guard distance in bins
   * - 0x0C
     - ``PERS_THR``
     - RW
     - 160
     - 11:0 persistence threshold over the bin floor, units of 1/16
   * - 0x0D
     - ``PERS_LIMIT``
     - RW
     - 3
     - 7:0 persistence that raises a request
   * - 0x0E
     - ``HIT_THR``
     - RW
     - 48
     - 7:0 hit threshold over the floor, units of 1/16
   * - 0x0F
     - ``FLOOR_SHIFT``
     - RW
     - 4
     - 2:0 floor averaging weight ``2^-FLOOR_SHIFT``
   * - 0x10, 0x11
     - ``FLOOR_INIT_LO``, ``_HI``
     - RW
     - 0x0000, 0x0010
     - initial floor, 32 bits (energy units)
   * - 0x12, 0x13
     - ``FLOOR_MIN_LO``, ``_HI``
     - RW
     - 0x0100, 0x0000
     - floor minimum, 32 bits (energy units)
   * - 0x14
     - ``STAT_SHIFT``
     - RW
     - 0x0044
     - 3:0 ``MEAN_SHIFT``, 7:4 ``VAR_SHIFT``
   * - 0x15
     - ``ERASE_K2``
     - RW
     - 36
     - 7:0 erasure threshold on the squared deviation, units of 1/4
   * - 0x16
     - ``WARMUP``
     - RW
     - 8
     - 7:0 frames before the deviation test is used
   * - 0x20
     - ``FRAME_ERRORS``
     - RO
     - 0
     - framing errors, saturating
   * - 0x21
     - ``HIT_COUNT``
     - RO
     - 0
     - hit frames, saturating
   * - 0x22
     - ``REFUSED_COUNT``
     - RO
     - 0
     - requests refused for want of a tracker, saturating
   * - 0x23
     - ``FFT_SAT``
     - RO
     - 0
     - 10:0 sticky clamp flag for each FFT stage
   * - 0x24
     - ``TRACKER_ACTIVE``
     - RO
     - 0
     - bit ``k`` tracker ``k`` active
   * - 0x25, 0x26
     - ``FLOOR_LO``, ``_HI``
     - RO
     - 0
     - integer part of the floor, low 32 bits (``F >> 12``); 0 until the
       block is first enabled after a core reset
   * - 0x30 + k
     - ``TRACKER_BIN``
     - RO
     - 0
     - 10:0 bin of tracker ``k``; while the tracker is reserved and not yet
       active, either its new bin or its old one, and while it is neither
       active nor reserved, its last bin (0 after a reset or a memory test)

Test access port
================

The TAP follows the IEEE 1149.1 state machine. ``trst_n`` or five ``tms``
highs reach Test-Logic-Reset, which selects IDCODE. ``tdo`` is driven from
flops on the rising edge of ``tck``: in Shift-IR and Shift-DR it shows the
bit that the chip's TAP samples, half a cycle earlier than a standard TAP
would, and it is 0 in every other state.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1C5A0001 (version 1, part 0xC5A0, manufacturer field 0,
       bit 0 set)
   * - MBIST_START
     - 1000
     - 1 bit; Update-DR with 1 asks the core to start the memory test
   * - MBIST_STATUS
     - 1001
     - 22 bits, captured in Capture-DR: bit 21 refused, 20 running,
       19 done, 18:0 fail bit of each macro
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The IR captures 0001. The fail bits are in the order of the macro table below.

Memory test
-----------

A start reaches the core through a four-phase handshake. It is accepted when
the core is disabled, its flush has ended and no test or sweep runs, and is
otherwise refused (``refused`` set until the next start). A test runs for
10,253 ``clk`` cycles (78.9 us at 130 MHz) and then sets ``done``, which
stays set with the fail bits until the next accepted start or a core reset.
An enable written during a test takes effect once the test and its clear
sweep have ended. ``trst_n`` during a test leaves the test running. A start
whose handshake ``trst_n`` cuts may or may not run, and a later start is not
affected.

.. list-table::
   :header-rows: 1

   * - fail bit
     - macro
     - instance
   * - 0 to 5
     - FFT delays: 1024 (two), 512, 256, 128, 64
     - ``u_fft``
   * - 6 to 9
     - symbol buffer, 512x32 each
     - ``u_symbuf``
   * - 10
     - bin flags, 256x16
     - ``u_output``
   * - 11 to 14
     - statistics, 512x64, banks 0 to 3
     - ``u_stats``
   * - 15 to 18
     - statistics, 512x32, banks 0 to 3
     - ``u_stats``

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register written from the ring while the core uses it
     - new value from the next cycle; framing settings at the next frame;
       settings read after the FFT at a frame that is not defined
   * - symbol start during the fill after a framing error
     - ignored and not counted in ``FRAME_ERRORS``
   * - two requests for one bin, or two trackers asked for one bin
     - the guard (distance 0 always counts) lets only the first grant through
   * - a retirement and a request for the same bin
     - retirement at a frame start frees the bin at once; a request decided
       later may take it, one decided earlier was ignored by the guard
   * - memory test start during traffic
     - refused; ``refused`` set, traffic untouched
   * - ``trst_n`` during a memory test
     - the test runs to its end
   * - read and write of one SRAM address in one cycle
     - never happens; the two-port wrapper asserts it
   * - flag change for a word the output is reading
     - applied to the bins as they leave; the memory is written after
   * - ring request while another is in flight
     - answered not accepted
