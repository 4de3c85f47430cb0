===============================================
r12: closure layout, whole sign-off with record
===============================================

Run r12 is the closure layout of r10 (capture flops at their macro pins,
rebuilt reset trees, capture clock two buffers late, setup margins, the LEF's
cut resistances, upsizing of the two worst paths in the routing stage) with
the two faults that stopped the release run r11 mended at their causes. The
layout was rebuilt from synthesis by the committed flow, and the whole
sign-off ran on it with ``--record``.

.. image:: ../doc/img/ins_units_r12.png
   :width: 100%

The two faults of r11
=====================

``electrical`` failed in shift mode on two drivers of the scan-enable tree,
``rebuffer19356`` (an ``inv_1``, 366 fF) and ``rebuffer1604`` (a ``buf_1``,
340 fF), each driving six to eight ``SCE`` pins. The functional constraints
hold ``scan_en`` at 0, and the flow repairs in that mode only, so after
placement nothing looked at this tree again while the later repairs moved
and resized the cells around it. The routing stage's shift-mode section,
which already repaired the tree's hold paths, now also runs the electrical
repair under the shift constraints, with 15% of the capacitance limit and
10% of the slew limit kept in hand for the sign-off's slow corner. It found
three drivers over the limit and resized four cells (``rebuffer19356``
became an ``inv_2``).

``parasitics`` found net ``_104024_`` (an ``xnor2`` driving four gates)
open in all three corners. Its wire reaches every pin, the flow's own
extraction connects it, and the wire that the sign-off tool reads back from
the DEF is the same, segment for segment. In the sign-off extraction,
however, the Metal2 segment from the junction under the inverter
``_215210_`` (a via and four Metal2 segments meet there) towards the
Metal3 bridge is missing, so the ``B1`` pin of ``_215225_`` ends up in a
separate piece. Routing the net again in the ECO stage gave the same
junction and the same result. The ECO stage now moves ``_215210_`` four
sites to the right (flow/settings.tcl, ``eco_moves``), off the driver's
Metal2 track, and the net then extracts whole. Why the extractor drops that
segment is not known: one other net (a spare cell's tie net) has a junction
of the same degree and extracts whole. This is listed as a weakness.

The routing stage's last repair now also takes out the wires of every net
whose cells it added, resized or moved (4,955 nets here) before the router
runs again, as the ECO stage already did.

Setup margin
============

The sign-off slack check gives +0.113 ns of setup and +0.110 ns of hold
(r08: +0.024 and +0.104). At the slow corner the worst 20 endpoints in
``func`` and ``bist`` are the same, all SRAM read captures between +0.113 and
+0.156 ns (symbol buffer banks 1 to 3, ports A and B). In ``shift`` the worst
is ``out_q[0]`` with +1.09 ns.

The worst path, from ``u_symbuf.u_bank3``'s ``B_DOUT[28]`` to its capture
flop, read in the slow timing model session on the flow's extraction
(+0.114 ns there):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro clock arrival at ``B_CLK``
     - 2.609 ns
   * - clock to ``B_DOUT[28]``
     - 6.938 ns
   * - read data net
     - no buffer, 48 um from the pin to the flop
   * - capture clock arrival (two ``buf_2`` after the leaf)
     - 2.419 ns
   * - setup time, uncertainty, pessimism removed
     - 0.321, 0.230, 0.102 ns
   * - what the next stage from the capture flop has left
     - 0.685 ns

The margin is set by the macro's 6.94 ns from clock to output against the
7.69 ns period. The read data has no wire to lose any more, and a later
capture clock would come out of the next stage's 0.69 ns. ``A_DOUT`` captures
in the same bank have 1.7 ns after the flop, so a third capture buffer there
would help them, but the ``B_DOUT`` captures bind.

Whole sign-off run
==================

The first attempt was killed 22 minutes in by the kernel's out-of-memory
killer (a 19.6 GB sign-off process), because the kit's extra DRC rules were
running beside it on the same GDS. That extra DRC run was stopped as well,
and the whole run was started again alone. The lines below are from the
second run.

``make signoff SIGNOFF_ARGS=--record`` started on commit 840d343, with the
layout rebuilt from synthesis in the working build folder (a clean build of
the same flow gave a byte-identical DEF, and a GDS that differs only in its
time stamps). The memory test's printout of macro names (commits cc66c76 and
ad1cbe6) landed while the run went on, and its own checks used it. The last
check, DRC, ended 3,653 s into the sign-off run, and the whole target took 63
minutes, alone on the machine::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        17 of 17 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 614 s
    PASS  electrical   28 of 28 items passed, 616 s
    PASS  slack        60 of 60 items passed, 626 s
    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  power        5 of 5 items passed, 1922 s
    PASS  lvs          14 of 14 items passed, 2633 s
    PASS  routing      6 of 6 items passed, 2665 s
    PASS  mutants      2 of 2 items passed, 2946 s
    PASS  ir           2 of 2 items passed, 2967 s
    PASS  drc          3 of 3 items passed, 3653 s
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ins: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks that ``make signoff`` runs afterwards passed: the
floorplan and final-layout checks (utilization 62.48%, spares 1.87% with the
farthest cell 155.6 um from a group, 0 empty sites and decap in 92.1% of the
filler), the scan shift through all 16 chains, the memory test on the final
netlist (all 19 fail bits 0 after 10,513 cycles, each printed with its
macro), the four-state checks and the clock-tree report.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r12
   * - setup, slow corner, every mode (ns)
     - +0.024
     - +0.113
   * - hold, every corner and mode (ns)
     - +0.104
     - +0.110
   * - power at the peak workload (mW)
     - 382.4
     - 382.3
   * - static drop, VDD and VSS
     - 0.615%, 0.607%
     - 0.555%, 0.622%
   * - cell area (mm2)
     - 2.467
     - 2.476
   * - wire length (m)
     - 8.13
     - 8.11
   * - endpoints summed over the exceptions
     - 73,140
     - 73,210

runs/signoff.csv now holds the r12 figures, as the sign-off tool wrote them.

Not run or not checked
======================

* The kit's extra DRC rules were not run on the r12 GDS. Their run beside
  the first attempt of this run was stopped (see above), and the two hours
  that they take alone did not fit before the release run. Their last result
  is that of r08's GDS, before the fill generator was fixed (r10). They
  ran later on this layout's GDS, with 0 markers (r14).
* The open net was mended by moving one cell. The cause in the sign-off
  extraction is not known, and nothing in the flow finds such a net before
  the sign-off parasitics check does.
* The 3 um keep-out in the integration notes was measured on the r08 GDS and
  not again.
