====
Runs
====

Each run that decided something has a short record beside this table.
Slacks are at the slow corner (1.08 V, 125 C) with 5% derates and the
specified uncertainty; before the clock tree the clocks are ideal. Overflow
and router DRC count start with the first routed run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - r01
     - 03c5854
     - synthesis, TRACKERS 6
     - 218,091
     - 
     - 
     - 
     - 
     - 
     - 5.345 (cells and macros)
     - r01_r03_sizing.rst
   * - r02
     - 4def31b
     - synthesis, TRACKERS 2
     - 148,635
     - 
     - 
     - 
     - 
     - 
     - 4.488
     - r01_r03_sizing.rst
   * - r03
     - cb38a93
     - synthesis, shared statistics pipeline
     - 129,319
     - 
     - 
     - 
     - 
     - 
     - 4.234
     - r01_r03_sizing.rst
   * - r04
     - 6216c76
     - placement with scan chains, 5600 x 1400 um die
     - 144,145
     - +0.203
     - 0
     - -0.57 (ideal clocks)
     - 
     - 
     - 2.27 cells, 7.84 die
     - r04_first_placement.rst
   * - r05
     - 178e88d
     - clock trees, spares, routing, fill and GDS
     - 155,091
     - +0.056
     - 0
     - +0.111 (fast, extracted)
     - 0
     - 0
     - 2.41 cells, 7.84 die
     - r05_first_route.rst
   * - r07
     - a78a72b
     - sign-off run on the routed layout (stopped at 37 min)
     - 155,091
     - +0.118
     - 0
     - +0.112
     - 0
     - 0
     - 2.44 cells, 7.84 die
     - r07_first_signoff.rst
   * - r08
     - cb225a4
     - whole sign-off run, SIGNOFF PASS
     - 157,655
     - +0.024
     - 0
     - +0.104
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r08_signoff_pass.rst
   * - r09
     - working tree on top of 0d00769
     - bench and mutants only: 28 of 30, 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r09_mutants.rst
   * - r10
     - d9d6f0d
     - sign-off slack checks of five layout trials; the kit's extra DRC
       rules on the r08 GDS
     - 
     - +0.060
     - 
     - +0.110
     - 
     - 
     - 
     - r10_closure.rst
   * - r11
     - 23701c6
     - release run, stopped after two checks failed (parasitics,
       electrical)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r11_release.rst

   * - r12
     - 840d343
     - closure layout, whole sign-off with ``--record``: SIGNOFF PASS,
       goals included
     - 159,643 (without macros, diodes, fill and decap)
     - +0.113
     - 0
     - +0.110
     - 0
     - 0
     - 2.48 cells, 7.84 die
     - r12_closure.rst

   * - r13
     - e8ac822
     - release run of 1.0 from a clean checkout, ``--release``: SIGNOFF PASS
     - 159,643
     - +0.113
     - 0
     - +0.110
     - 0
     - 0
     - 2.48 cells, 7.84 die
     - r13_release.rst

   * - r14
     - 33afa3a
     - the kit's extra DRC rules, both Liberty releases and the edge
       clearances on the release layout: 0 markers in 869 rules
     - 159,643
     - +0.113 (+0.083 with the kit's Liberty)
     - 0
     - +0.110
     - 0
     - 0
     - 2.48 cells, 7.84 die
     - r14_release_checks.rst

   * - r15
     - f01a3e7
     - ECO 1 on release 1.0: two spares, seven nets, eight masks (nine by
       the DEF count, corrected in r16); sign-off
       checks that gave figures, with ``--record``
     - 159,643
     - +0.113
     - 0
     - +0.110
     - 0
     - 0
     - 2.48 cells, 7.84 die
     - r15_eco1.rst
   * - r16
     - fc069ce
     - release run of 1.1 from a clean checkout, ``--release``: SIGNOFF PASS
       for release 1.0 and for ECO 1, eight masks changed
     - 159,643
     - +0.113
     - 0
     - +0.110
     - 0
     - 0
     - 2.48 cells, 7.84 die
     - r16_release.rst
   * - r17
     - fc069ce (layout)
     - power breakdown of release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r17_power_before.rst
   * - r18
     - c57b715
     - tree trials; trial H routed and through the ECO stage
     - 
     - +0.208 (flow)
     - 0
     - +0.104 (flow)
     - 0
     - 0
     - 
     - r18_clock_tree_trials.rst
   * - r19
     - 1d4c79d
     - record run of 2.0, SIGNOFF PASS; setup fixed at 268abe6
     - 158,901
     - +0.096 (+0.218 at 268abe6)
     - 0
     - +0.110
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r19_power_after.rst
   * - r20
     - 268abe6
     - release 2.0 from a clean clone, SIGNOFF PASS
     - 158,898
     - +0.218
     - 0
     - +0.110
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r20_release.rst

   * - r21
     - a13c9f4
     - ECO 2 on 2.0, record runs of 2.0 and 2.1, CI in 910 s
     - 158,898
     - +0.218
     - 0
     - +0.110
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r21_eco2.rst
   * - r22
     - 27f3afd
     - release 2.1 (and 2.0) from a clean clone beside the lock, SIGNOFF PASS
     - 158,898
     - +0.218
     - 0
     - +0.110
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r22_release.rst
   * - r23
     - de29c8c
     - the kit's extra DRC rules and edge clearances on 2.1's GDS
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - r23_drc_extra.rst
   * - r24
     - 0f77ac9
     - RTL mends of 2.1's four faults and the new trim, bench and model
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r24_rtl_mends.rst
   * - r25
     - 0041d6d
     - release 2.2 from a clean clone beside the lock, SIGNOFF PASS
     - 159,226
     - +0.181
     - 0
     - +0.109
     - 0
     - 0
     - 2.47 cells, 7.84 die
     - r25_release.rst
   * - r26
     - b3d4fb6
     - study of the depth case under other trim rules, reference model
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r26_depth_study.rst
   * - r27
     - 1604bfa
     - the kit's extra DRC rules, edge clearances and Liberty comparison on 2.2
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
     - r27_checks_2.2.rst
   * - r28
     - badccdd
     - frequency estimate, layout 1: 373.39 mW at the peak workload
     - 149,099 (synthesis)
     - 0 (flow)
     - 0
     - +0.10 (flow)
     - 0
     - 0
     - 2.81 cells, 7.84 die
     - r28_frequency_estimate.rst
   * - r28
     - 36dae21
     - layout 3, the estimate unit clock-gated; record run
     - 148,784
     - +0.049
     - 0
     - +0.118
     - 0
     - 0
     - 2.78 cells, 7.84 die
     - r28_frequency_estimate.rst
   * - r29
     - b6cea73
     - release 2.3 from a clean clone beside the lock, SIGNOFF PASS; the kit's extra DRC rules, edge clearances and Liberty comparison on its GDS
     - 178,532
     - +0.049
     - 0
     - +0.118
     - 0
     - 0
     - 2.78 cells, 7.84 die
     - r29_release.rst
   * - r30
     - 6d34eb0
     - the routed netlist's equivalence proof in two links, through the synthesized netlist; CI from a clean clone, 17 of 17
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r30_equivalence.rst

runs/signoff.csv holds the figures of the record run of r28 on release
2.3's layout (``ins``), and those of r21 on release 2.1's (``ins-eco2``),
as the sign-off tool wrote them with ``--record``; it is generated and is
renewed the same way. Release 1.1's rows (r15) stay at fc069ce.
