=================
Integration notes
=================

These notes are for the chip team that places two copies of ``ins``, one for
each upstream port. The ports and registers are in the interface
specification; this page covers what the chip around the block has to
provide.

Placement and pins
==================

The block is 5600 x 1400 um (run r04; the outline is fixed at RTL freeze).
It sits between the channelizer to the north and the demapper to the south.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``in_*``
     - north, west third
   * - ``clk``, ``rst_n``
     - north, at the middle, in a gap of the macro row
   * - ``out_*``
     - south, west third
   * - ring, TAP and scan pins
     - west

Signals use Metal1 to Metal5 inside the block. TopMetal2 is the chip's.

Power
=====

The block's supply pins are its TopMetal1 straps. The chip feeds each rail
from TopMetal2 at six taps on the block's centre line, at x = (2i+1) W/12
for i = 0 to 5. The IR budget of the block is 1.6% of the supply at the peak
workload's power (2% at 1.25 times that power); the chip's own drop comes on
top of it.

Clocks and resets
=================

* ``clk`` (130 MHz), ``ring_clk`` (25 MHz) and ``tck`` (20 MHz) are
  asynchronous to each other. The block synchronizes every crossing itself.
* Each reset is asserted asynchronously and released inside the block. The
  minimum low times are 3 ``ring_clk`` cycles for ``rst_n`` and 2 cycles of
  their own clock for ``ring_rst_n`` and ``trst_n``.
* After ``rst_n`` the block clears its memories in 512 cycles and stays
  disabled until ``CTRL.enable`` is written.
* The ring master must leave one idle ring cycle after the block's ring
  reset has been released before it sends a packet, and two idle cycles
  between packets.

Register ring
=============

The block has no node number of its own. A request reaches it when its hop
count is 0 on arrival, so the two copies on the ring are addressed by their
position.

Test
====

* The block's TAP launches ``tdo`` on the rising edge of ``tck``. The chip's
  TAP, which owns the pin, must retime it to the falling edge that IEEE
  1149.1 asks for at the package.
* ``scan_mode`` puts ``tck`` on every scanned flop and takes the resets
  straight from their ports. There are 16 chains from ``scan_in`` to
  ``scan_out``, each retimed by a flop on the TAP's branch of ``tck``.
* The memory test is started and read through the TAP (instructions
  MBIST_START and MBIST_STATUS). It is refused unless the block is disabled
  and idle.

Hand-off views
==============

``make views`` writes every view from the final layout into
build/ins/views/. The LEF and the three Liberty models are also committed in
views/, and the sign-off run checks that they equal the ones just built
(``make views-update`` renews them after a layout change).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ins.gds
     - merged with the macros, metal fill included
   * - abstract
     - ins.lef
     - Metal1 to TopMetal1 closed over the whole outline, signal pins on
       Metal3 and Metal4 at the edges, VDD and VSS as the TopMetal1 straps
   * - timing model
     - ins_slow.lib, ins_typ.lib, ins_fast.lib
     - functional mode, one session per corner, extracted wires
   * - netlist
     - ins.v, ins_pg.v
     - the final netlist, without and with supply pins
   * - parasitics
     - ins.spef
     - extracted with the kit's nominal rules
   * - constraints
     - ins_func.sdc, ins_shift.sdc, ins_bist.sdc
     - the block's constraints by mode, with the port budgets resolved
       against the final clock trees

Each Liberty model is written without the port driving cells of the block's
own constraints, because the model would otherwise count the driver's delay
into every arc from a port. The chip's constraints add its real drivers.

The models leave out the path exceptions that name an end point, which are
the bounds between the three asynchronous clocks and the hold exceptions of
the resets. Port paths that these exceptions relax in the block are checked
in the model with the plain edge relation of the two clocks, so the model is
stricter than the block there. The chip should treat ``clk``, ``ring_clk``
and ``tck`` as asynchronous, as the block does.
