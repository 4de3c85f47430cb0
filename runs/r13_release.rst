=====================================
r13: release run of 1.0, SIGNOFF PASS
=====================================

The release run of 1.0 started at 22:21 on the machine's clock from a clean
clone of commit e8ac822 with an empty build folder, alone on the machine.
``make signoff SIGNOFF_ARGS=--release`` rebuilt the layout from synthesis,
the merged GDS and every view, ran the whole sign-off under the release bars,
and then the project's own checks. It ended at 23:33, 71 minutes 50 seconds
in all, and ``make views-manifest`` listed the views afterwards.

The rebuilt final DEF is byte for byte that of r12 (SHA-256 67e2fd4a...),
and the committed LEF and Liberty models equalled the rebuilt ones
(``rebuilt``). The record check compared the run's figures with those that
r12 wrote to runs/signoff.csv.

.. image:: ../doc/img/ins_units_r12.png
   :width: 100%

Report lines
============

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  bench        17 of 17 items passed, 110 s
    PASS  placement    3 of 3 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  crossings    19 of 19 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 475 s
    PASS  grid         7 of 7 items passed, 523 s
    PASS  parasitics   3 of 3 items passed, 624 s
    PASS  electrical   28 of 28 items passed, 625 s
    PASS  corners      15 of 15 items passed, 635 s
    PASS  slack        60 of 60 items passed, 636 s
    PASS  exceptions   3 of 3 items passed, 1273 s
    PASS  gatesim      24 of 24 items passed, 1299 s
    PASS  constrained  26 of 26 items passed, 1390 s
    PASS  clocks       33 of 33 items passed, 1391 s
    PASS  sdc          31 of 31 items passed, 1395 s
    PASS  power        5 of 5 items passed, 1790 s
    PASS  macros       23 of 23 items passed, 2331 s
    PASS  routing      6 of 6 items passed, 2349 s
    PASS  lvs          14 of 14 items passed, 2364 s
    PASS  ir           2 of 2 items passed, 2678 s
    PASS  mutants      2 of 2 items passed, 2852 s
    PASS  rtl          7 of 7 items passed, 2862 s
      note: not a full proof: 1132 of 58701 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3628 s
      note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ins: 30 passed; not applicable: lock, frozen, levels, faults

    figures: setup_slack_ns=0.11326 hold_slack_ns=0.11032 power_mw=382.31
    synth_cells=1.2913e+05 cell_area_um2=2.4763e+06 wire_length_um=8.1091e+06
    bench_bin_rate_pct=100 excepted_endpoints=73210

The lock check was not applicable in the clone (its report line, left out
above, names where the tool looks for the lock), because the locked limits
it compares with are kept outside the repository. It passed
in r12, in the working tree, on the same limits file.

Static drop at the peak workload: 0.56% on VDD and 0.62% on VSS (ir check).

The project's own checks
========================

All passed:

* floorplan check, and the final-layout check: utilization 62.48% of the
  core, spare cells 1.87% of the cell area with the farthest logic cell
  155.6 um from a group, 0 empty sites, decap in 92.1% of the filler;
* scan: the chain trace and the shift through all 16 chains on the final
  netlist;
* the memory test through the TAP on the final netlist::

    MBIST_STATUS 0010000000000000000000 after 10513 cycles: refused 0, running 0, done 1
      fail[0] = 0  u_fft.u_delay1024_a.g_512x32.u_macro
      fail[1] = 0  u_fft.u_delay1024_b.g_512x32.u_macro
      fail[2] = 0  u_fft.u_delay512.g_512x32.u_macro
      fail[3] = 0  u_fft.u_delay256.g_256x32.u_macro
      fail[4] = 0  u_fft.u_delay128.g_256x32.u_macro
      fail[5] = 0  u_fft.u_delay64.g_256x32.u_macro
      fail[6] = 0  u_symbuf.u_bank0.g_512x32.u_macro
      fail[7] = 0  u_symbuf.u_bank1.g_512x32.u_macro
      fail[8] = 0  u_symbuf.u_bank2.g_512x32.u_macro
      fail[9] = 0  u_symbuf.u_bank3.g_512x32.u_macro
      fail[10] = 0  u_output.u_flags.g_256x16.u_macro
      fail[11] = 0  u_stats.u_bank0.u_mv.g_512x64.u_macro
      fail[12] = 0  u_stats.u_bank1.u_mv.g_512x64.u_macro
      fail[13] = 0  u_stats.u_bank2.u_mv.g_512x64.u_macro
      fail[14] = 0  u_stats.u_bank3.u_mv.g_512x64.u_macro
      fail[15] = 0  u_stats.u_bank0.u_pp.g_512x32.u_macro
      fail[16] = 0  u_stats.u_bank1.u_pp.g_512x32.u_macro
      fail[17] = 0  u_stats.u_bank2.u_pp.g_512x32.u_macro
      fail[18] = 0  u_stats.u_bank3.u_pp.g_512x32.u_macro
    bist-check: pass (build/gate/bist.log)

* the four-state checks on the RTL and the netlist;
* the clock-tree report of every clock, corner and mode, whose tables came
  out equal to the committed doc/clock_tree.rst.

Not run or not checked
======================

* The kit's extra DRC rules (see r12). They ran after the release on the
  same GDS geometry, with 0 markers (r14).
* The project's equivalence check of the routed netlist is not part of
  ``make signoff``. CI runs it (below).

CI on the release
=================

``.ci/run`` on a clean clone of commit fde0c97 (the release commit plus the
README and release notes), with an empty HOME, alone on the machine, passed
all 11 steps in 2,504 s (41 minutes 45 seconds), among them the equivalence
of the routed netlist with the RTL (``equiv-final``, 41 s) and the sign-off
tool's layout checks (``signoff-layout``, 1,891 s).

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - signoff-ci
     - 683
   * - place
     - 55
   * - early
     - 556
   * - eco
     - 260
   * - final-check
     - 14
   * - signoff-layout
     - 1,891
   * - equiv-final
     - 41
   * - gate-checks-final
     - 13
   * - model-test, vectors-check, floorplan-check
     - 1, 2, 2

Views
=====

The views that the run built, as ``make views-manifest`` listed them. The
GDS carries time stamps, so its checksum changes with every build although
its shapes do not.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ins.gds
     - 217737078
     - ``2e44d85758b0d7013161566c67a7c2aae76323089a2588694e92b256eefe0318``
   * - ins.lef
     - 81865
     - ``414daede494b8d19f8d72cd6d00746a980e7b74f09a213272eca76db7790acdc``
   * - ins.v
     - 27563360
     - ``2e6a31d04f4a35d56e4ac1058210521cecf94ad4e544e95c31703c8267e5119c``
   * - ins_bist.sdc
     - 70386
     - ``938ffceeffc7d9762194c2eba5b89a36dec2142e665ab2be1591fbc46615d4dc``
   * - ins_fast.lib
     - 493680
     - ``1a9d1a115a72e8d907a847ba349437f3df4b7a45ada009dd9850487b6803c395``
   * - ins_fast.spef
     - 238042507
     - ``bab604f06b19ce84a69939497f687b7f01887b5fe46a617afc12640e821469b1``
   * - ins_func.sdc
     - 68967
     - ``c1683412e7339cfdc4acef38e34cf1bfe7d67282116ce1e3b91d491064d95f15``
   * - ins_pg.v
     - 37722763
     - ``0120238956a6bc0c2e38bda46a7bedd904669d684e989b1eb6e1adac9e5dff32``
   * - ins_shift.sdc
     - 51968
     - ``d9efd98aac022863858bb5dd04de9ccddfd7438365cca1b9b8e154e9d00fd1e6``
   * - ins_shift_fast.lib
     - 497137
     - ``01b917b57fd4c5ba4889bfbd491654a61208d2c8a14fbfc4a506f92df403fae0``
   * - ins_shift_slow.lib
     - 471984
     - ``4d1791220035b754ae4caadcefa344392865d9f62a9e24edfda8fd6a2a7b6284``
   * - ins_shift_typ.lib
     - 485730
     - ``2edd499aaa0fd75bb3070f5b0d53879f647367a4355e7507504338368c85b9bd``
   * - ins_slow.lib
     - 472287
     - ``0a2a661e2a831c617481d5b6b224688bc42c368a9257a3ba3d79c402a824da52``
   * - ins_slow.spef
     - 238042507
     - ``2cfbc25bafff4f947e3cc402128b8e1c04e21c5944b0f402bcaf5c59f6196470``
   * - ins_typ.lib
     - 488661
     - ``8686e3762c7e7cce19410fde1ec2dde5bfda93d3bb967cde3259b399d8c412e8``
   * - ins_typ.spef
     - 238042504
     - ``0728c63832141b81b0c01fafeb54a859d6c71732fe97d2eb357e7c551dd6fe6e``
