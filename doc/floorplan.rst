===========
Layout flow
===========

The block is one flat level of 5600 x 1400 um with its 19 SRAMs in three
rows. Each row faces a band of logic with the macros' pins, which all lie on
the macro's bottom edge on Metal2. The data path runs east along band A
(canceller, window, FFT), turns south at the east end into the symbol buffer
and runs west again along band B (statistics, output). A column at the west
end, where the two bands meet, takes the ring node, TAP, BIST sequencer and
allocator.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - place
     - orientation
   * - N
     - FFT delays 1024 a, 1024 b, 512 (2P 512x32), then 256, 128, 64 (2P
       256x32)
     - hung from the core's top edge, split at the middle of the die for
       ``clk`` and ``rst_n``
     - R0, pins south into band A
   * - M
     - bin flags (2P 256x16), statistics banks 0 and 1 ``u_pp`` (1P 512x32),
       symbol buffer banks 0 to 3 (2P 512x32)
     - bottom edge ``row_middle_y`` above the die's bottom, centred in x
     - R0, pins south into band B
   * - S
     - statistics banks 0, 1, 2 ``u_mv`` (1P 512x64), banks 2 and 3 ``u_pp``,
       bank 3 ``u_mv``
     - on the core's bottom edge from ``row_south_x``
     - MX, pins north into band B

flow/macros.tcl finds every macro by its master and the path of its wrapper
(patterns in flow/settings.tcl) and stops if a pattern matches no macro or
several. Each macro keeps cells 20 um away on three sides and 40 um on its
pin edge, so neighbours in a row stand 40 um apart.

Sizes
=====

The present RTL synthesizes to 129,148 cells (1.91 mm2, beside 2.32 mm2 of
SRAM). After the scan swap and placement repair the cells cover 2.27 mm2. The
macros with their keep-outs take about 3.1 mm2 of the core, so a 5600 x 1400
um die leaves 4.6 mm2 for cells and fills it to 49%. The first netlist with
two trackers (148,635 cells) filled it to 55%. The first guess of 5200 x 1300
um would leave about 3.5 mm2, 65% full before the clock tree and the hold
buffers that the SRAM inputs need, with Metal5 partly taken by the grid.

At the routed layout (r05) the standard cells as placed, with scan, clock
gates, hold buffers and spares but without decap and fill, cover 2.44 mm2,
and with the 2.32 mm2 of macros they fill 62.0% of the 7.68 mm2 core. That
is the plan's 62% rule, so the 5600 x 1400 um outline (4:1) is kept at RTL
freeze. The signed-off layout (r08) has 2.47 mm2 of cells and fills 62.4%.
Release 2.3's frequency estimate adds about 0.31 mm2 of cells after the
outline was fixed, so its routed layout fills 66.4% (r28); the outline
stays, and the miss of the 62% rule stands in signoff/pending. In that layout the macro rows span x = 644 to about 5010 um, so
the west column is 644 um wide and the east end keeps about 590 um for the
turn from band A into band B.

Row M splits the 745 um between rows N and S into band A (400 um) and band B
(345 um), in the ratio of the cell area that the first placement put into
each band (1.04 and 0.88 mm2).

Pins
====

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``in_i``, ``in_q``, ``in_valid``, ``in_sym_start``
     - north, west of row N and within the west third
     - Metal4
   * - ``clk``, ``rst_n``
     - north, in the gap of row N at the middle of the die
     - Metal4
   * - ``out_*``
     - south, west of row S and within the west third
     - Metal4
   * - ring, TAP and scan pins
     - west
     - Metal3

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch (each net)
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
   * - Metal4
     - feeds under the TopMetal1 straps, rails to Metal5
     - 2 um
     - 108.33 um
   * - Metal5
     - east-west straps across the block, between two rails
     - 4 um
     - 37.8 um
   * - Metal5 (SRAM grid)
     - straps over each macro, joined to its Metal4 supply bars
     - 3 um
     - 24 um
   * - TopMetal1
     - north-south straps in VDD and VSS pairs, 4 um apart
     - 30 um
     - 108.33 um

The chip feeds each rail only at six taps on the centre line (x = (2i+1)
W/12, y = H/2), so each tap carries a sixth of the block's current, 41 mA at
the 297 mW of the estimate below. Around a tap the current spreads over a
mesh whose sheet resistance is R = rho p / w for straps of width w at pitch
p, which gives R_y = 0.021 x 108.33 / 30 = 0.076 ohm for TopMetal1 and R_x =
0.103 x 37.8 / 4 = 0.97 ohm for Metal5. Within r = W/12 of a tap that spreads
the tap current with a drop of about I sqrt(R_x R_y) / 2 pi x ln(r / r0) =
41 mA x 0.27 / 2 pi x ln(467 / 30) = 4.9 mV, where r0 is the strap width.
The load that is spread over each tap's tile (J = 31 nA/um2) adds J (R_x a^2
+ R_y b^2) / 2 = 3.9 mV with a = W/12 and b = H/2. The TopMetal1 pitch is W/48,
so that one VDD-VSS pair straddles every tap, and the wide straps also widen
r0. TopMetal1 then covers 55% of the block, under its 70% density limit.

Metal5 is the last routing layer, so its straps are kept to 21% of it, and
the SRAM grid carries the east-west current over the macro rows. Below Metal5
the drop is small: a rail carries about 0.13 uA per um between feeds 108 um
apart (under 0.1 mV), and each Metal1 to Metal4 stack (20 ohm a cut in the
technology LEF) carries some 15 uA. Together that is about 9 mV, or 0.7% of
1.2 V, against the limit of 1.6% at the peak workload's power, so the peak
may exceed this estimate by a third before the grid needs more metal.

The grid builder wants the rails joined to the lowest strap layer above them,
and Metal5 runs parallel to them. The Metal4 feeds give it that layer, and
they keep the rails' via stacks below Metal5, so the Metal5 straps can take
their own vias to TopMetal1. Rails cut short by a macro get extra feeds at
their ends.

Static drop at placement
------------------------

flow/ir.tcl runs the static analysis on the placed design with one source per
tap on the nearest TopMetal1 strap of each rail, and flow/ir_summary.py sums
up the voltage files. The activity is 0.2 transitions per ``clk`` period on
every net at the typical corner, with the clocks toggling every period, which
gives 297 mW, of which 141 mW is in the SRAMs.

.. list-table::
   :header-rows: 1

   * - rail
     - mean
     - 99.9%
     - worst, away from clock drivers
   * - VDD
     - 5.2 mV
     - 10.6 mV
     - 10.2 mV (0.85%)
   * - VSS
     - 5.4 mV
     - 11.7 mV
     - 12.4 mV (1.03%)

Before the tree is built, each root clock mux and clock gate draws the
switching power of its whole clock net in one spot, and the cells around the
core clock mux read up to 0.28 V of drop. The tree spreads that power over
buffers near the sinks, so the summary leaves out cells within 100 um of such
a driver, and the figure must be taken again once the tree is built.

Scan flops
==========

flow/scan.tcl swaps every flop for its scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` and so on) after the floorplan, keeping its name and
nets. The TAP and its reset synchronizer keep plain flops. Flops whose data
pin is driven by an SRAM output shift under ``scan_en | scan_mode``, from one
OR gate per macro, and all others under ``scan_en``. Until the chains are
stitched after global placement, each scan input is tied to its own flop's
output.

Placement
=========

flow/place.tcl buffers the ports, places timing-driven at a target density of
0.6, stitches the scan chains, repairs slew, load and setup, and legalizes.
Legalizing can move a cell 150 um in the crowded west column and leave a weak
driver on a long wire, so a second round of repair and legalizing follows.

flow/scan_stitch.tcl cuts the core into 16 horizontal strips with equal
numbers of scan flops. Each chain runs east through the lower half of its
strip and back west through the upper half, so both of its ends lie near the
scan pins on the west edge. ``scan_in[i]`` is retimed by a flop on ``tck`` and
enters the chain through a lockup latch that is open while ``tck`` is low,
and the last flop leaves through a second ``tck`` flop to ``scan_out[i]``.
A chain never ends on a synchronizer's first stage.

The SRAM read paths are the critical ones: a 512-word macro's clock to output
of 6.56 ns at the slow corner, with the 5% derate and the scan flop's setup,
leaves 0.2 ns of the 7.692 ns period.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 144,145 (17,851 scan flops, 56 plain)
   * - cell area
     - 2.27 mm2, 49% of the free core
   * - worst setup slack, slow corner, ideal clocks
     - +0.203 ns (``u_symbuf.u_bank3`` read data)
   * - total negative slack
     - 0
   * - worst hold slack, slow corner, ideal clocks
     - -0.57 ns (SRAM data inputs, which need 0.92 ns of hold)
   * - run time on 8 threads
     - synthesis 20 s, floorplan 4 s, placement 45 s

Each stage writes an ``.odb`` and a DEF into ``build/ins``, since OpenROAD
cannot read the layout tool's databases. The make targets and the tools that
run each stage are in tools/README.rst. scripts/check_floorplan.py checks the
placed DEF against flow/settings.tcl, and tests/floorplan/flip_macro.py makes
the mirrored copy on which the check must fail.
