=================
Integration notes
=================

``ins`` cleans one DOCSIS 3.1 OFDMA upstream channel: it takes samples from
the channelizer on a 130 MHz clock, cancels narrowband ingress, takes a
windowed 2048-point FFT, flags hit symbols and erased bins, and hands the bins
to the demapper. The chip places one copy for each upstream port. It is one
flat hard block on IHP SG13G2, 5600 x 1400 um, with 19 SRAM macros inside.

These notes give what the chip around the block must provide and what the
hand-off views hold. The ports and registers are in the interface
specification. The current hand-off is release 2.3, a full-layer layout
built from synthesis by the committed flow, with its views written by
``make views`` and signed off in the release run r29. A figure that comes
from an earlier layout names its run.

Release 2.3
===========

Release 2.3 replaces the trackers' frequency trim by a frequency estimate,
so the netlist, placement, clock trees and every mask are new. Every signal
pin stands where release 1.1's LEF has it, and the outline, pins, supply
straps and obstructions are unchanged (``make lef-compare``).

The chip sees these changes in function (interface specification):

* ``TRIM_STEP`` no longer sets a step. At 0 the frequency estimate
  changes no frequency word: a tracker that starts with 0 keeps its bin
  centre, as before, and 0 written after a change leaves the word where
  that change put it. Any other value lets the tracker's frequency
  estimate set the word. Software that wrote 1024 for
  2.2 keeps its setting. A carrier at the design specification's depth case
  is cancelled by about 31.6 dB at the median and 26 dB or more on every
  data set tried, a carrier 6 dB weaker by about 25 dB in place of 12
  (design specification, "Frequency estimate").
* ``TRIM_INTERVAL`` is read and written as before and has no effect.

And these in the views:

* The timing models have new figures throughout. Against 2.2's functional
  models at the slow corner, clock to output moves by -1.02 to +1.68 ns
  (``out_q[5]`` and ``out_q[10]``), output transitions by -1.32 to
  +0.78 ns, input setup by -1.17 to +0.80 ns (``trst_n`` and
  ``in_sym_start``) and input hold by -0.72 to +0.71 ns; at the fast corner
  input hold moves by -0.28 to +0.29 ns. ``ring_clk``'s minimum period in
  the models rises from 5.15 to 8.21 ns at the slow corner, far inside its
  40 ns period. The clock insertion delays change as in the table below,
  so the chip's own trees must be balanced again against the new models.
* The LEF's antenna figures differ from 1.1's on 143 of the 157 pins that
  carry them.
* Metal5 signal wiring now comes within 0.32 um of the south edge and
  0.46 um of the north edge of the outline (11.84 and 16.26 um in 2.2),
  still inside it (``make edge-clearance``, r29).

.. list-table::
   :header-rows: 1

   * - insertion, slow corner (ns)
     - release 2.2
     - release 2.3
   * - ``clk``
     - 2.252 to 2.796
     - 2.220 to 2.789
   * - ``ring_clk``
     - 1.418 to 1.462
     - 1.322 to 1.363
   * - ``tck``
     - 3.050 to 3.188
     - 3.371 to 3.516
   * - ``tck_core`` (scan mode)
     - 3.033 to 3.586
     - 3.090 to 3.666
   * - ``tck_ring`` (scan mode)
     - 3.288 to 3.362
     - 3.437 to 3.525

The power at the peak workload is 355.42 mW (348.42 in 2.2), and the
static drop at the peak 0.591% on VDD and 0.636% on VSS (r29).

With the kit's standard cell Liberty (release 0.1.4) the block misses
setup at the slow corner by 0.083 ns on one path inside it (below, "Timing
models"); it is signed off with the flow platform's copy (0.1.3).

Release 2.2
===========

Release 2.2 mends four faults of 2.1's RTL, so the netlist, placement,
clock trees and every mask are new. Every signal pin stands where release
1.1's LEF has it, and the outline, pins, supply straps and obstructions are
unchanged (``make lef-compare``).

The chip sees these changes in function (interface specification):

* A register read that meets ``rst_n`` comes back accepted with the
  register's value or not accepted with data 0.
* ``STATUS.accepting`` reads 0 during a framing fill.
* After a core reset, MBIST_STATUS shows a finished test's fail bits for as
  long as it shows done.
* ``TRIM_STEP`` is the step of a tracker's first 1536 trim points; the step
  then halves twice and each trim kicks the NCO phase. Software that set
  ``TRIM_STEP`` for 2.1 keeps its setting; a carrier at the design
  specification's depth case is cancelled by about 31 dB at the median in
  place of 27, and a carrier 6 dB weaker than that by about 12 in place of
  22 (the design specification of release 2.2, "Frequency trim").

And these in the views:

* The timing models have new figures throughout. Against 2.1's functional
  models, clock to output moves by -0.97 to +0.20 ns at the slow corner
  (-0.68 to +0.06 at the fast), output transitions by -0.95 to +1.20 ns
  (``out_i[12]`` the largest rise), input setup by -0.47 to +1.31 ns
  (``trst_n`` and ``tdi``, whose budgets are a tck half period) and input
  hold by -0.76 to +0.35 ns. The clock insertion delays fall by up to
  0.45 ns at the slow corner (table below), so the chip's own trees must be
  balanced again against the new models.
* In shift mode the three resets are ``tck`` inputs with a setup and a hold
  check in the models, as in 2.1's shift models; the functional models
  keep the asynchronous bound.
* The LEF's antenna figures differ from 2.1's on 149 of the 157 pins that
  carry them.

.. list-table::
   :header-rows: 1

   * - insertion, slow corner (ns)
     - release 2.0 and 2.1
     - release 2.2
   * - ``clk``
     - 2.434 to 2.992
     - 2.252 to 2.796
   * - ``ring_clk``
     - 1.507 to 1.563
     - 1.418 to 1.462
   * - ``tck``
     - 3.383 to 3.544
     - 3.050 to 3.188
   * - ``tck_core`` (scan mode)
     - 3.390 to 3.958
     - 3.033 to 3.586
   * - ``tck_ring`` (scan mode)
     - 3.735 to 3.848
     - 3.288 to 3.362

The power at the peak workload is 348.42 mW (352.49 in 2.0 and 2.1), and
the static drop at the peak 0.527% on VDD and 0.540% on VSS (r25).

Release 2.1
===========

Release 2.1 has the function, cells, placement and clock trees of release
2.0. ECO 2 puts spare buffers on the branches of ``rst_n`` and
``ring_rst_n`` to the first stages of the core and ring reset synchronizers,
so that a reset released in scan shift meets the removal time of those
flops at every corner (interface specification, ports). Five spare cells
are wired in and twelve nets are routed again.

The chip sees these changes:

* The shift-mode timing models (views/eco2/ins_shift_*.lib) give the three
  reset pins a hold check against ``tck`` beside their setup check, since
  the resets are now timed as ``tck`` inputs in that mode. The setup checks
  of ``rst_n`` and ``ring_rst_n`` move by up to 0.04 ns. The tester's
  patterns must change the resets only in the window that the interface
  specification gives, as ``scan_en`` does.
* The functional timing models are those of 2.0 to the last digit, and the
  LEF equals 2.0's, antenna figures included (``make lef-compare`` at
  27f3afd with ``LEF_REFERENCE=views/ins.lef``).
* Eight masks change: Via1 to Via4 and Metal2 to Metal5, with their fill.
  Every other layer of the merged GDS equals 2.0's shape for shape
  (``make eco2-compare`` at 27f3afd).

Nothing else changes for the chip: power, drop, leakage and the clock trees
are those of 2.0 within the release run's figures (r22).

Release 2.0
===========

Release 2.0 has the function of release 1.1 and draws less power. It adds
27 clock gates on rarely loaded register banks and 19 read flags that open
the gates of the macro read registers, builds the clock trees on smaller
leaf buffers, ties the clock pins of the spare flip-flops low and downsizes
cells that have slack. The netlist and the layout are new, but every signal
pin was placed where release 1.1's LEF has it. The function, ports, pins,
outline, supply straps and registers are those of 1.1.

The chip sees these changes:

* The timing models have new figures throughout, because every path
  between a port and a register was placed and routed again. The first
  table gives the range of change of each kind of table against 1.1's
  models. The port budgets are unchanged and still met, since sign-off
  timed every port against them on the 2.0 layout in every mode and corner,
  and its slack, constrained and corners checks passed (r20).
* The LEF differs from 1.1's only in the antenna figures of the pins, on
  153 of the 157 pins that carry them. Its size, pins and obstructions are
  1.1's (``make lef-compare``). The chip's antenna check must read the new
  LEF.
* The power at the peak workload falls by 29.8 mW, and the static drop
  with it.
* The clock insertion delays grow, by up to 0.64 ns at the slow corner
  (``tck_ring``), so the chip's own trees must be balanced again against
  the new models.

.. list-table::
   :header-rows: 1

   * - tables in the timing models
     - change, slow corner (ns)
     - change, fast corner (ns)
     - largest at the slow corner
   * - clock to output
     - -1.74 to +1.67
     - -0.57 to +0.95
     - ``out_q[0]``
   * - output transition
     - -0.81 to +1.09
     - -0.31 to +0.36
     - ``out_q[2]``
   * - input setup
     - -1.20 to +1.10
     - -0.41 to +0.43
     - ``ring_in_data[12]``
   * - input hold
     - -0.44 to +1.21
     - -0.16 to +0.41
     - ``ring_in_data[12]``
   * - clock insertion (clock tree arcs)
     - 0 to +0.55
     - 0 to +0.24
     - ``ring_clk``
   * - minimum pulse width
     - -0.04 to +0.25
     - -0.03 to +0.09
     - ``tck``
   * - minimum period
     - -0.27 to +0.04
     - -0.08 to +0.10
     - ``ring_clk``

Each table of 2.0 was read at the input slews and loads of the same table
in 1.1, by interpolation where its points differ (scripts/view_timing_diff.py
against the views of 1.1 at fc069ce). An output's tables start
at the load inside the block, which changed on 75 of the 80 outputs. The
port capacitances changed as well, on the inputs by -0.12 to +0.23 pF at
the slow corner, and 24 outputs that
allowed a load of 0.6 or 1.2 pF now allow 0.3 pF, the least that any output
allowed in 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - power at the peak workload (typical corner)
     - 382.3 mW
     - 352.5 mW
   * - static drop at the peak, VDD and VSS
     - 0.555% and 0.622%
     - 0.543% and 0.561%
   * - ``clk`` insertion, slow corner
     - 2.299 to 2.847 ns
     - 2.434 to 2.992 ns
   * - ``ring_clk`` insertion, slow corner
     - 1.111 to 1.149 ns
     - 1.507 to 1.563 ns
   * - ``tck`` insertion, slow corner
     - 3.121 to 3.240 ns
     - 3.383 to 3.544 ns
   * - ``tck_core`` insertion, slow corner (scan mode)
     - 3.064 to 3.621 ns
     - 3.390 to 3.959 ns
   * - ``tck_ring`` insertion, slow corner (scan mode)
     - 3.143 to 3.209 ns
     - 3.735 to 3.848 ns

The figures of 1.1 are those of run r16 for power and drop, and those of the
r12 clock trees, which ECO 1 left as they were. The figures of 2.0 come from
r20. Insertion runs from the clock pin to the earliest and the latest
register (see "Clocks").

Release 1.1
===========

Release 1.1 is release 1.0 (run r12) with ECO 1, which changes metal and
vias only. In 1.1 ``out_erasure`` is 1 for every bin whose ``out_ingress``
is 1, in addition to the bins of a hit frame, an erased frame or a
deviation, so the demapper can weigh a bin by ``out_erasure`` alone. Behind
release 1.0 a demapper must OR the two ports itself. Nothing else changed
at the block's outside.

Placement and pins
==================

The sample inputs come from the channelizer to the north, the bins go south to the demapper, and the ring, TAP and scan
pins sit on the west edge.

Every signal pin is a 0.2 x 0.72 um shape on the outline, on Metal4 on the
north and south edges and on Metal3 on the west edge. The bits of a bus are
not in order along the edge, so the table gives the span that each group
takes. The position of every pin is in the LEF, which is committed as
views/ins.lef. Every release has its pins in the same places.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``in_i[15:0]``, ``in_q[15:0]``, ``in_valid``, ``in_sym_start``
     - north
     - Metal4
     - x = 522.24 to 623.04
   * - ``clk``, ``rst_n``
     - north
     - Metal4
     - x = 2792.64 and 2795.04
   * - ``out_i[15:0]``, ``out_q[15:0]``, ``out_bin[10:0]``, ``out_valid``,
       ``out_erasure``, ``out_ingress``
     - south
     - Metal4
     - x = 570.24 to 678.24
   * - ``scan_in[15:0]``
     - west
     - Metal3
     - y = 20.58 to 52.08
   * - ``scan_out[15:0]``, ``scan_en``
     - west
     - Metal3
     - y = 669.48 to 732.48
   * - ``tdi``, ``tck``, ``tms``, ``tdo``
     - west
     - Metal3
     - y = 835.38 to 860.58
   * - ``ring_in_data[15:0]``, ``ring_out_data[15:0]``, ``ring_clk``,
       ``ring_in_valid``, ``ring_out_valid``, ``ring_rst_n``, ``trst_n``
     - west
     - Metal3
     - y = 940.38 to 1020.18
   * - ``scan_mode``
     - west
     - Metal3
     - y = 1036.98

The block uses every layer up to TopMetal1, and the LEF closes all of them
over the whole outline. The chip may route over the block only on TopMetal2,
and must first clear the block's TopMetal2 fill there (see "What the views
leave out").

Keep-out
========

The block's fill reaches its outline. In the GDS of release 1.0 (r12
layout, measured by ``make edge-clearance`` in r14 and not measured again
on 2.0) the fill of Activ, GatPoly, Metal1 to Metal5 and TopMetal2 touches
the outline on the south edge, and on the west edge for every layer but
GatPoly (4.5 um), and comes within 1 to 6 um of it on the north and east
edges. Inside the outline the block's signal wires on Metal2 to Metal5 also
come within 0.32 um of it (the wires into the pins reach it), and its
easternmost TopMetal1 strap within 1.85 um. The widest clearance that the
block's own fill keeps from other shapes is 3 um (TopMetal2). The chip
therefore leaves a ring 3 um wide around the outline free of its cells,
wires and fill on every layer. Only the wires into the signal pins cross it,
each on its pin's layer and track.

Supply
======

The supply is 1.2 V. The block's supply pins are its TopMetal1 straps, which
run north to south over the whole height (y = 11.12 to 1387.48 um): 48 for
VDD and 47 for VSS, 30 um wide at a pitch of 116.67 um (W/48), in VDD-VSS
pairs 4 um apart. The chip feeds each rail from TopMetal2 through TopVia2 at
exactly six taps on the block's centre line, one VDD-VSS pair straddling each
x = (2i + 1) W/12. The block's drop was analysed with these taps as the only
sources, so the chip must feed it at least there.

.. list-table::
   :header-rows: 1

   * - rail
     - layer
     - tap positions x (um), all at y = 700 um
   * - VDD
     - TopMetal1
     - 449.67, 1383.00, 2316.33, 3249.66, 4182.99, 5116.32
   * - VSS
     - TopMetal1
     - 483.67, 1417.00, 2350.33, 3283.66, 4216.99, 5150.32

The block's share of the chip's drop budget is 1.6% of the supply on each
rail at the peak workload's power, which is the specification's 2% at 1.25
times that power. The drop between the chip's supply and the taps comes on
top of it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at the peak workload (typical corner)
     - 352.5 mW, of which 194.5 mW in the macros
     - sign-off power check, run r20
   * - current at the peak, per tap and rail
     - 49 mA (294 mA in all)
     - r20 power at 1.2 V over six taps
   * - static drop at the peak, with the six taps
     - 0.543% on VDD, 0.561% on VSS (limit 1.6%)
     - sign-off ir check, run r20

The peak workload is a full-rate stream with every tracker locked, an
impulse in every symbol and every macro accessed in every cycle. The macros'
part is an upper bound (the notes on power and supply drop give how it was
added).

Leakage comes from ``make leakage`` on the 2.0 layout (the DEF of r20),
with the same Liberty as sign-off and no activity. The decap cells are
listed apart, as in release 1.0's notes (r12), because at the fast corner
they leak more than all the logic.

.. list-table::
   :header-rows: 1

   * - corner
     - total leakage (uW)
     - macros (uW)
     - decap cells (uW)
   * - slow (1.08 V, 125 C)
     - 200.9
     - 32.4
     - 29.5
   * - typical (1.2 V, 25 C)
     - 154.8
     - 5.2
     - 118.2
   * - fast (1.32 V, -40 C)
     - 522.3
     - 13.5
     - 438.7

The kit has no fast corner at high temperature, so none of these three is
the chip's worst case for standby power.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``clk``
     - 7.692 ns (130 MHz)
     - data path, register file, memory test
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - ring node
   * - ``tck``
     - 50 ns (20 MHz)
     - TAP, and in ``scan_mode`` every scanned flop

The three clocks are asynchronous, and the block synchronizes every crossing
itself. The chip should constrain them as asynchronous and need not align
them. Each has its own tree inside the block, rooted at its pin. In
``scan_mode`` the root muxes of the core and ring trees pass ``tck``, which
then reaches those trees after the TAP's own branch (``tck_core`` and
``tck_ring`` below).

The block's port budgets count from the mean arrival of each clock at its
registers. The timing models carry the insertion delays as clock tree arcs
of each clock pin, so the chip's tree builder can balance its own registers
against them. The table gives the insertion delays and skews of the 2.0
layout from the clock tree report of r20, from the earliest to the latest
register and with the skew in parentheses. ``clk`` and ``ring_clk`` are
the same in ``func`` and ``bist`` mode, and ``tck`` in every mode.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 17,703 and 30 SRAM clock pins
     - 2.434 to 2.992 (0.558)
     - 1.544 to 1.912 (0.368)
     - 1.028 to 1.304 (0.276)
   * - ``ring_clk``
     - 166
     - 1.507 to 1.563 (0.056)
     - 0.941 to 0.989 (0.048)
     - 0.620 to 0.665 (0.045)
   * - ``tck``
     - 104
     - 3.383 to 3.544 (0.161)
     - 2.163 to 2.282 (0.119)
     - 1.466 to 1.579 (0.113)
   * - ``tck_core`` (``shift``)
     - 17,703 and 30 SRAM clock pins
     - 3.390 to 3.959 (0.569)
     - 2.162 to 2.539 (0.377)
     - 1.453 to 1.737 (0.284)
   * - ``tck_ring`` (``shift``)
     - 166
     - 3.735 to 3.848 (0.113)
     - 2.391 to 2.485 (0.094)
     - 1.633 to 1.718 (0.086)

The full table that follows, with every mode and the slews, is that of the
2.0 layout, written by ``make clock-report`` in r20. The report leaves out
the 364 spare flip-flops, whose clock pins are tied low.

.. include:: clock_tree.rst

Resets
======

Each reset is active low, asserted asynchronously and released inside the
block through a two-flop synchronizer on its own clock. The clocks must run
while a reset is low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_n``
     - data path, allocator, trackers, register file, memory test sequencer
       and the core side of the ring handshake
     - 3 ``ring_clk`` cycles (120 ns), so that the ring node sees the core
       in reset and drops any request in flight
   * - ``ring_rst_n``
     - the ring node
     - 2 ``ring_clk`` cycles
   * - ``trst_n``
     - the TAP (to Test-Logic-Reset with IDCODE selected)
     - 2 ``tck`` cycles

At power-up the chip asserts all three and holds each low for at least its
minimum length while its clock runs. After ``rst_n``
is released the core clears its flag and statistics memories in 512 ``clk``
cycles. The block takes no sample until that sweep has ended and
``CTRL.enable`` has been written to 1 over the ring, and then waits for the
first ``in_sym_start``. ``out_valid`` stays low until the first frame after
reset leaves.

The ring node drops a packet that arrives before it has seen an idle cycle
after its reset. The ring master therefore keeps the ring idle for at least
3 ``ring_clk`` cycles after releasing ``ring_rst_n`` (two for the reset
synchronizer and the idle cycle itself), and leaves two idle cycles between
packets as always. The node answers every access as not accepted until the
core has seen its request line low, which takes at most 4 ``ring_clk``
cycles. A core reset alone cuts the bin stream short (the design
specification, "Reset and initialization", gives which bins still leave).

Register ring
=============

The block has no node number of its own. A request reaches it when its hop
count is 0 on arrival, so each copy on the ring is addressed by its position.

Test
====

Scan
----

The block has full scan with 16 chains, stitched by location after the first
placement. In the final netlist of 2.0 they hold 17,869 scan flops. The TAP's
own flops, the retiming flops and the spare flops are not on a chain.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``
   * - flops on a chain
     - 1,116 on chains 0, 5 and 10, 1,117 on the other 13
   * - shift length, ``scan_in`` to ``scan_out``
     - flops on the chain + 2 rising edges of ``tck`` (1,118 or 1,119)
   * - input retiming
     - a flop on the TAP's branch of ``tck`` after each ``scan_in``, then a
       lockup latch (sg13g2_dllrq_1) that is open while ``tck`` is low
   * - output retiming
     - a flop on the TAP's branch of ``tck`` before each ``scan_out``
   * - shift clock
     - ``tck`` at up to 20 MHz

The figures come from tracing the chains in the final netlist (the trace of
``make scan-check``), and the gate-level shift runs through all 16 chains
passed on the 2.0 netlist (r20).

``scan_mode`` is a static test-mode select. The chip holds it low in every
functional and memory test use, and high for the whole of a scan test. While
it is high, ``tck`` clocks every core and ring flop, each reset comes straight
from its port (the tester drives the resets like any other input), and
``clk`` and ``ring_clk`` reach no flop. ``scan_en`` selects shift (1) or
capture (0). It is timed against ``tck`` like ``scan_in``, with half a period
of input delay, and is buffered inside the block. It also opens every clock
gate during shift. The flops that take SRAM read data shift under
``scan_en`` or ``scan_mode``, so they keep shifting during capture instead of
taking the macro outputs, which are unknown then. The sample, bin and ring ports
are capture inputs and outputs on ``tck`` in scan mode, which the shift-mode
timing models give.

Memory test through the TAP
---------------------------

The memory test runs March C- on all 19 macros at ``clk`` speed, so ``clk``
must run throughout. It is started and read through the block's TAP, whose
instruction register is 4 bits wide and captures 0001. The block's ``tdo``
leaves on the rising edge of ``tck``, half a cycle ahead of a standard TAP;
the chip's TAP, which owns the pin, retimes it to the falling edge.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - result
   * - 1
     - Write ``CTRL.enable`` = 0 over the ring and wait until ``STATUS``
       bit 1 (idle) reads 1.
     - The core is disabled and flushed. A start is refused otherwise.
   * - 2
     - Shift instruction MBIST_START (1000), then shift a 1 into its 1-bit
       data register and pass Update-DR.
     - The start reaches the core through a four-phase handshake.
   * - 3
     - Shift instruction MBIST_STATUS (1001), pass Capture-DR and shift
       out 22 bits. Repeat until done reads 1.
     - Bits leave low bit first: the fail bits of macros 0 to 18, then
       done, running and refused (bits 19, 20 and 21). The interface
       specification ("Memory test") gives the length of the test.
   * - 4
     - Write ``CTRL.enable`` = 1 when traffic is to resume.
     - The core has cleared its memories after the test, as after a reset.

The test has passed when done is 1, running and refused are 0, and all 19
fail bits are 0. The interface specification gives the macro of each fail
bit. ``STATUS`` bits 3 to 5 (running, done, failed) show the same result
over the ring. ``trst_n`` during a test leaves the test running.

Hand-off views
==============

``make views`` writes every view of the final layout into build/ins/views/,
and ``make views-manifest`` lists each with its size and SHA-256 for the
release record (it fails on a missing or empty view). Only the LEF and the
Liberty models are committed, in views/, and the sign-off run checks that
they equal the ones just built. ``make views-update`` renews them after a
layout change. Release 1.1's LEF is kept as views/release_1.1/ins.lef, and
``make lef-compare`` holds the new LEF's size, pins and obstructions to it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - ins.gds
     - the merged GDS with the macros and the metal fill (a copy of the
       final GDS)
   * - abstract
     - ins.lef
     - outline, signal pins with their antenna data, VDD and VSS as the
       TopMetal1 straps, every layer up to TopMetal1 closed
   * - timing models, functional
     - ins_slow.lib, ins_typ.lib, ins_fast.lib
     - functional mode, one corner each
   * - timing models, scan
     - ins_shift_slow.lib, ins_shift_typ.lib, ins_shift_fast.lib
     - scan mode (``scan_mode`` = 1), every port on ``tck``
   * - netlists
     - ins.v, ins_pg.v
     - the final netlist, without and with supply pins
   * - parasitics
     - ins_slow.spef, ins_typ.spef, ins_fast.spef
     - the extraction of the final layout at each sign-off corner
   * - constraints
     - ins_func.sdc, ins_shift.sdc, ins_bist.sdc
     - the block's constraints of each mode, with the port budgets resolved
       against the final clock trees

The corners are those of sign-off: slow (1.08 V, 125 C) with the extracted
capacitance raised by 12%, typical (1.2 V, 25 C) at the nominal extraction,
and fast (1.32 V, -40 C; the SRAMs' fast view is at -55 C) with the
capacitance lowered by 12%. The kit's extraction rules are nominal only, so
the corner files differ only in their capacitance unit. Resistance is the
same at every corner, with the via resistances of the technology LEF.

Each timing model is written in a session with one corner loaded, because
with several corners loaded a model takes the slow corner's clock-to-output
delays, and the fast model would then hide hold misses at the chip. The models are made from the
constraints without their port driving cells, since a model counts the
driver's delay into every arc from a port, and the chip adds its own
drivers. The memory test mode needs no model of its own. Its slow model was
written once and came out equal to the functional one, because the mode
changes only the collars' muxes inside the block.

What the views leave out
------------------------

* The timing models hold only the port arcs and the clock insertion
  delays. Paths inside the block are not in them. Release 2.3's were
  signed off in r29 with 49 ps of setup and 118 ps of hold margin.
* The models leave out the exceptions that name an end point, which are the
  bounds and hold exceptions between the three asynchronous clocks. The
  chip must treat ``clk``, ``ring_clk`` and ``tck`` as asynchronous, as the
  block does.
* ``scan_mode`` has no arc in any model. It must be static.
* The models and the SDC are timed with the flow platform's standard cell
  Liberty (release 0.1.3), which sign-off reads. The kit's newer release
  (0.1.4) is slower on some cells, which no model can show. On the 2.3
  layout (``make liberty-compare`` on sign-off's extraction of the release
  run r29) the worst path inside the block misses setup at the slow corner
  by 0.083 ns with 0.1.4 in ``func`` and ``bist`` (+0.046 ns with 0.1.3),
  on one endpoint: ``u_stats.sweep`` to the address of bank 3's statistics
  macro, whose next endpoint has +0.010 ns. Hold at the fast corner is
  +0.109 ns with 0.1.4 (+0.118 ns with 0.1.3). Logic paths on long wires
  lose the most. The chip must be timed with 0.1.3, the release that the
  block was signed off with.
* The SPEF comes from the layout tool's own extraction, with the cut
  resistances of the technology LEF, not from the extraction that sign-off
  runs. The worst path inside the block at the slow corner reads +0.201 ns
  with it (the slow timing model session of ``make views`` in r20), against
  +0.218 ns in sign-off.
* The LEF leaves TopMetal2 open, but the GDS has TopMetal2 fill over the
  whole block (8 um squares at a 14 um pitch, 33% of the area, layer 134
  datatype 22). The chip must take that fill out wherever it routes over
  the block and fill the layer again at the chip level.
* The LEF does not show the fill at the block's edges. The keep-out above
  allows for it.
