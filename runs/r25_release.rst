=====================================
r25: release run of 2.2, SIGNOFF PASS
=====================================

The release run of 2.2 started at 15:31 on the machine's clock from a clean
clone of commit 0041d6d in /work/rel22, beside the locked files, with an
empty build folder, alone on the machine. ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_RUN_JOBS=5`` built the block from synthesis
with its merged GDS and every view, ran the whole sign-off under the release
bars and then the project's own checks. It ended at 17:09, 1 hour 38
minutes 21 seconds in all, of which the sign-off tool took 5,254 s. The view
manifest followed.

.. image:: ../doc/img/ins_units_r25.png
   :width: 100%

The final DEF and merged GDS are byte for byte those of the layout built
before the run, on which the record run and the own checks of commit
4714173 were made, so the committed views equal the rebuilt ones (the
``rebuilt`` check) and the record's figures are this layout's. The lock check compared the locked
files.

Checksums of the final layout::

    e60281c3a4ffdcf7b7316106f99c920f43ccee9e9e3e2a39f71056d8d0d11664  6_final.def
    96c2bf121707ec0e1228a545f63c055453f7f82d084b2b01f019c5cc6ea13473  6_final.gds

Report lines
============

signoff/ins.toml, 5 jobs::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  placement    3 of 3 items passed, 433 s
    PASS  crossings    19 of 19 items passed, 478 s
    PASS  antenna      1 of 1 items passed, 513 s
    PASS  coverage     3 of 3 items passed, 703 s
    PASS  bench        17 of 17 items passed, 739 s
    PASS  grid         7 of 7 items passed, 940 s
    PASS  parasitics   3 of 3 items passed, 1470 s
    PASS  electrical   28 of 28 items passed, 1484 s
    PASS  slack        63 of 63 items passed, 1519 s
    PASS  corners      15 of 15 items passed, 1521 s
    PASS  exceptions   3 of 3 items passed, 2819 s
    PASS  clocks       33 of 33 items passed, 2820 s
    PASS  constrained  26 of 26 items passed, 2820 s
    PASS  sdc          31 of 31 items passed, 2820 s
    PASS  power        5 of 5 items passed, 2935 s
    PASS  lvs          14 of 14 items passed, 3826 s
    PASS  ir           2 of 2 items passed, 4253 s
    PASS  routing      6 of 6 items passed, 4519 s
    PASS  macros       23 of 23 items passed, 4546 s
    PASS  gatesim      24 of 24 items passed, 4558 s
    PASS  drc          3 of 3 items passed, 5120 s
    PASS  mutants      2 of 2 items passed, 5230 s
    PASS  rtl          7 of 7 items passed, 5254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ins: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r22)
     - release 2.2
   * - setup slack, slow corner
     - +0.218 ns
     - +0.181 ns
   * - hold slack, fast corner
     - +0.110 ns
     - +0.109 ns
   * - power at the peak workload
     - 352.49 mW
     - 348.42 mW (clock network 30.06, registers 87.89, logic 36.01,
       macros 194.47)
   * - static drop, VDD and VSS
     - 0.543% and 0.561%
     - 0.527% and 0.540%
   * - mutants caught
     - 87% of 30, 90% of 20
     - 87% of 30 (26), 90% of 20 (18)
   * - bench coverage, lines and branches
     - 99.0% and 98.6%
     - 99.2% and 98.6%
   * - cells after synthesis, placed
     - 129,426 and 158,898
     - 130,547 and 159,226
   * - wire length
     - 8.18 m
     - 7.97 m
   * - endpoints under an exception, summed
     - 1,720
     - 1,648

The mutant check's four survivors over all modules are those that r24 and
commit 0041d6d describe: two read register clock gates held open, the
saturation constant of ``REFUSED_COUNT`` and a collar's guard cycle. The
ring clock mux's mutant is now caught by the ``ring_tap`` run.

The project's own checks
========================

The floorplan, final-layout and routed checks, the scan shift through all
16 chains, the memory test on all 19 macros (every fail bit 0), the
four-state runs on the RTL and the final netlist, the clock tree report
(equal to the committed doc/clock_tree.rst) and the exceptions report
passed::

    FINAL CHECK PASSED
    ROUTED CHECK PASSED
    scan-check: pass (build/gate/scan.log)
    bist-check: pass (build/gate/bist.log)
    xcheck-netlist: pass (build/gate/xcheck_netlist.log)
    shift  fast  rst_n      removal   17745 endpoints, 0 failing, worst 0.163 ns at u_core_reset_sync.stage[0]$_DFF_PN0_/RESET_B
    shift  fast  ring_rst_n removal     141 endpoints, 0 failing, worst 0.468 ns at u_ring_reset_sync.stage[1]$_DFF_PN0_/RESET_B
    shift  fast  trst_n     removal      56 endpoints, 0 failing, worst 0.899 ns at u_tap_reset_sync.stage[0]$_DFF_PN0_/RESET_B

``make lef-compare`` on the same layout before the run:
size, pins and obstructions equal to release 1.1's LEF, antenna figures
different on 136 of 157 pins; against 2.1's LEF, on 149.

Memory and time
===============

scripts/memory_sampler.py sampled the machine every 5 s. It peaked at
33.3 GB, 3,159 s into the sign-off run, inside the aim of 36 GB, with the
DRC decks at up to 14.1 GB, the timing sessions at 9.2 GB and the router
check at 6.6 GB. The sign-off part took 88 minutes on 5 jobs, against 70
for 2.0 in r22; the drop check (4,253 s) and the DRC (5,120 s) ended
later than in r22.

CI
==

``.ci/run`` on a clean clone of fe00944 with an empty home folder, alone on
the machine, failed 2 of 17 steps in 1,142 s: the gate enable checks and
their mutants' unmutated run, at the switch into scan mode that now ends
``ring_tap`` ("shut early u_window.u_store_gate" at 679,654 ns, the clock
mux switch dropping a gate edge while the resets were asserted). Commit
16e3b38 leaves scan-mode cycles out of those checks, which judge the
functional clock. On a clean clone of 72110f2 all 17 steps passed in
1,334 s, the longest being the sign-off tool's layout checks (1,048 s), its
RTL checks (906 s) and its early check (643 s).

Not run
=======

The kit's extra DRC rules (about two hours) and the edge clearances were
not run on 2.2's GDS. ``make liberty-compare`` was not run on 2.2.
