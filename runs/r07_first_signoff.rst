==================================
r07: first sign-off run, routed
==================================

The whole sign-off run, ``signoff run signoff/ins.toml -j 8``, on the layout
of r05 (build/ins from commit 178e88d's RTL, routed by a78a72b's scripts).

.. image:: ../doc/img/ins_final.png
   :width: 100%

The run was stopped by the machine after 37 minutes, when memory ran out
while a second job ran beside it. By then the checks below had finished.
The routing, macros and DRC checks had passed in separate runs on the same
layout (``--only``), and the mutant and coverage checks pass in every CI
run. The rtl, lvs, goals, faults, record and levels checks did not run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage
     - pass (bench 17 of 17, coverage 3 of 3)
   * - structure, crossings, equiv
     - pass (7, 19, 6 items)
   * - placement, antenna, grid, parasitics, electrical, corners
     - pass
   * - slack, every mode at slow, typical and fast
     - pass, 60 of 60; setup +0.118 ns, hold +0.112 ns
   * - clocks, sdc, constrained, exceptions
     - pass (33, 31, 26, 3 items)
   * - gatesim, synthesized and final netlists, four starts each
     - pass, 24 of 24
   * - power, peak workload window with macro power added
     - pass
   * - ir, six taps per rail
     - pass: 0.44% VDD, 0.51% VSS (limit 1.6%)
   * - routing, macros (separate run)
     - pass, router violations 0
   * - drc, main deck with density and fill (separate run)
     - pass, 0 markers
   * - mutants (CI)
     - 26 of 30, 16 of 20
   * - rtl, lvs, goals, faults, record, levels
     - not run

From the IR logs::

    VDD  Worstcase IR drop: 5.27e-03 V   Percentage drop  : 0.44 %
    VSS  Worstcase IR drop: 6.11e-03 V   Percentage drop  : 0.51 %

From the timing figures: clock latency 2.94 ns, skew 0.356 ns, largest
clock slew at a register 125 ps (limit 150 ps at typical), port skew
0.113 ns. Design review findings R13 (``tdo`` launched on the rising edge)
and R16 (scan port registers in ``shift``) are judged here: ``tdo`` meets
its 50% budget in every mode, and the clocks check's port-skew items pass in
``shift``.

Open
  The whole run must be repeated alone on the machine (it needs about
  30 GB), so that LVS and the rtl check are judged and one run gives the
  verdict. Until then the design is not signed off.
