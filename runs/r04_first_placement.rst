==========================
r04: first placed layout
==========================

``make place`` on commit 6216c76 (RTL of r03, scan chains stitched).

.. image:: ../doc/img/ins_place.png
   :width: 100%

Floorplan
  The plan's 5200 x 1300 um outline could not hold the r02 netlist: the
  macros with their keep-outs take about 3.1 mm2 of core, and the cells would
  have filled about 65% of the rest before the clock tree and hold buffers.
  The die went to 5600 x 1400 um (4:1). Row M's height follows where the
  first placement put the cell area.

Power grid
  The grid builder stops when the first strap layer above the Metal1 rails
  runs parallel to them, as Metal5 does, so 2 um Metal4 straps under the
  TopMetal1 pairs were added. TopMetal1 carries 30 um straps in VDD/VSS pairs
  at 108.33 um, one pair straddling each tap; Metal5 carries 4 um straps at
  37.8 um, and every SRAM has its own Metal5 straps.

Results
  ::

    144,145 cells placed, 17,851 scan flops, cell area 2.27 mm2
    worst setup slack +0.203 ns (u_symbuf.u_bank3 read data), TNS 0
    worst hold slack -0.57 ns at SRAM data inputs (ideal clocks)
    floorplan check: PASS
    signoff --early: lock, sdc (31), constrained (26), exceptions (3) pass
      in func, shift and bist (SIGNOFF PARTIAL, the best an early run gives)

  Static IR estimate with only the six taps per rail as sources, every net
  toggling 0.2 times a cycle (297 mW at typical)::

    rail   mean mV  99.9% mV  grid worst mV  grid worst %
    VDD       5.21     10.57          10.15          0.85
    VSS       5.36     11.72          12.36          1.03

  Cells within 100 um of the clock root muxes and clock gates are left out
  of the grid figure: before the tree, each carries its whole clock net's
  current in one spot (up to 0.28 V at the core clock mux). The peak
  workload's activity was not used; the drop is measured again after the
  tree.

Not run
  Hold repair (clock-tree stage), routing, extraction and the whole sign-off.
