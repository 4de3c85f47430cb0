==========================================================================
r29: release run of 2.3, with the kit's extra DRC rules, edges and Liberty
==========================================================================

The release run of 2.3 started at 04:56 on the machine's clock from a
clean clone of commit b6cea73 in /work/rel23, beside the locked files, with
an empty build folder, alone on the machine. ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_RUN_JOBS=5`` built the block from synthesis
with its merged GDS and every view, ran the whole sign-off under the
release bars and then the project's own checks. It ended at 06:15,
1 hour 19 minutes in all, of which the sign-off tool took about 4,200 s.

.. image:: ../doc/img/ins_units_r28.png
   :width: 100%

The final DEF and merged GDS are byte for byte those of layout 3 of r28,
on which r28's record run and the kit's extra DRC rules (below) were
run, so the committed views equal the rebuilt ones (the ``rebuilt``
check) and the record's figures are this layout's. The picture is that
layout, drawn in r28.

Checksums of the final layout::

    7454a9310847ef18a708c3101c6013929c859d2276265ec36be8cf0baa4d8537  6_final.def
    dd5e7bcb31c88474b569cfacaee5c4884c5a3d033ba13890e3b81b9a4a67b957  6_final.gds

Two earlier starts of this run, at 01:55 and 02:43, on
the same commit, were stopped by a memory watchdog while the kit's extra
DRC rules ran beside them, and a third, started at 03:30, was ended when the
machine was shut down after its ``corners`` check (2,203 s), every check
to then having passed. None of them reported a verdict; the run below is
the first whole one.

Report lines
============

signoff/ins.toml, 5 jobs::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  crossings    19 of 19 items passed, 411 s
    PASS  bench        17 of 17 items passed, 424 s
    PASS  coverage     3 of 3 items passed, 569 s
    PASS  antenna      1 of 1 items passed, 585 s
    PASS  placement    3 of 3 items passed, 622 s
    PASS  equiv        6 of 6 items passed, 656 s
    PASS  grid         7 of 7 items passed, 779 s
    PASS  parasitics   3 of 3 items passed, 1127 s
    PASS  electrical   28 of 28 items passed, 1129 s
    PASS  slack        63 of 63 items passed, 1236 s
    PASS  corners      15 of 15 items passed, 1238 s
    PASS  lvs          14 of 14 items passed, 1921 s
    PASS  exceptions   3 of 3 items passed, 2578 s
    PASS  constrained  26 of 26 items passed, 2579 s
    PASS  clocks       33 of 33 items passed, 2579 s
    PASS  sdc          31 of 31 items passed, 2579 s
    PASS  rtl          7 of 7 items passed, 2932 s
    PASS  power        5 of 5 items passed, 3012 s
    PASS  drc          3 of 3 items passed, 3063 s
    PASS  gatesim      24 of 24 items passed, 3134 s
    PASS  ir           2 of 2 items passed, 3591 s
    PASS  macros       23 of 23 items passed, 3644 s
    PASS  routing      6 of 6 items passed, 3802 s
    PASS  mutants      2 of 2 items passed, 4198 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ins: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r25)
     - release 2.3
   * - setup slack, slow corner
     - +0.181 ns
     - +0.049 ns (``func`` and ``bist``)
   * - hold slack, fast corner
     - +0.109 ns
     - +0.118 ns
   * - power at the peak workload
     - 348.42 mW
     - 355.42 mW (clock network 31.59, registers 90.54, logic 38.82,
       macros 194.47)
   * - static drop, VDD and VSS
     - 0.527% and 0.540%
     - 0.591% and 0.636%
   * - mutants caught
     - 87% of 30 (26), 90% of 20 (18)
     - 87% of 30 (26), 95% of 20 (19)
   * - bench coverage, lines and branches
     - 99.2% and 98.6%
     - 99.0% and 98.5%
   * - cells after synthesis, placed
     - 130,547 and 159,226
     - 148,784 and 178,532
   * - wire length
     - 7.97 m
     - 8.87 m
   * - endpoints under an exception, summed
     - 1,648
     - 1,728

The project's own checks
========================

The floorplan, final-layout and routed checks, the scan shift through all
16 chains, the memory test on all 19 macros (every fail bit 0), the
four-state runs on the RTL and the final netlist, the clock tree report
(equal to the committed doc/clock_tree.rst: the clone's tree was clean
after it) and the exceptions report ran. All passed but the final check's
utilization, which fails and is listed in signoff/pending::

    FLOORPLAN CHECK PASSED
    FAIL utilization 66.43% of the core (2.780 mm2 cells and 2.320 mm2 macros in 7.677 mm2), target 62% +/- 1 points
    PASS spare cells 1.66% of the cell area (46231 um2 in 182 groups), 0 inputs not tied, farthest logic cell 134.8 um from a group
    PASS decap coverage: 0 empty sites, decap 88.9% of the 1.784 mm2 of filler, 0 filler runs with fill where decap fits
    LISTED utilization: fails, listed in signoff/pending as final-utilization
    FINAL CHECK PASSED but for the listed misses: utilization
    ROUTED CHECK PASSED
    scan-check: pass (build/gate/scan.log)
    bist-check: pass (build/gate/bist.log)
    xcheck-rtl: pass (build/gate/xcheck_rtl.log)
    xcheck-netlist: pass (build/gate/xcheck_netlist.log)
    shift  fast  rst_n      removal   20191 endpoints, 0 failing, worst 0.276 ns at u_core_reset_sync.stage[0]$_DFF_PN0_/RESET_B
    shift  fast  ring_rst_n removal     141 endpoints, 0 failing, worst 0.749 ns at u_ring_reset_sync.stage[0]$_DFF_PN0_/RESET_B
    shift  fast  trst_n     removal      56 endpoints, 0 failing, worst 0.620 ns at u_tap_reset_sync.stage[1]$_DFF_PN0_/RESET_B

The sign-off tool's notes that bound what it checked: its ``rtl`` check
is not a full proof (1,127 of 66,318 compare points, bits of the trackers'
``gradient_i``, rest on 20,000 random cycles), its ``equiv`` and ``rtl``
checks compare with ``scan_en`` and ``scan_mode`` at 0, its ``drc`` ran the
main deck and density only (the extra rules are below), and the SRAMs are
black boxes to its DRC and LVS. CI's equivalence step proves the routed
netlist equal to the RTL (below, CI).

The mutant check's survivors: over all modules the four of 2.2 (two read
register clock gates held open, the saturation constant of
``REFUSED_COUNT`` and a collar's guard cycle); in control logic 103, a
tracker's ``busy`` stuck at 1, which costs power only and which the enable
checks' group G8 catch (r28). Mutant 90 of r28's draw is caught by the
longer ``offcentre``.

The kit's extra DRC rules
=========================

The command of ``make drc-extra`` ran on layout 3 of r28 in the
build folder, with the SHA-256 above, beside r28's record run, a CI run
(below) and the two starts of the release run that were stopped. It started at 00:18 and ended at 03:46,
12,450 s for the check, and passed; runs/r29_drc_rules.csv is its rule
table (scripts/drc_rule_table.py, generated)::

    back: 540 rules, 0 markers
    density: 7 rules, 0 markers
    extra0: 179 rules, 0 markers
    extra1: 1 rules, 0 markers
    extra2: 1 rules, 0 markers
    extra3: 1 rules, 0 markers
    extra4: 2 rules, 0 markers
    extra5: 88 rules, 0 markers
    front: 41 rules, 0 markers
    wells: 9 rules, 0 markers
    total: 869 rules, 0 markers

No marker, as on 2.2's GDS (r27), 2.1's (r23) and 1.0's (r14); the table
lists the same 869 rules. The largest deck held 7.6 GB. The SRAMs are
checked as the kit's black boxes only.

Edge clearances
===============

``make edge-clearance`` on the release run's GDS (about 10 s) measured
the distance from the outline (5600 x 1400 um) to the nearest shape of
each layer within 20 um of each edge, by purpose. Shapes inside the kit's
cells and SRAMs count. A dash is no shape within 20 um; no shape lies
outside the outline::

    layer      purpose     south     west    north     east
    Activ      drawing     11.19    10.08    12.59    10.40
    Activ      fill         0.00     0.00     1.60     3.60
    GatPoly    drawing     11.56    10.20    12.96    10.56
    GatPoly    fill         0.00     4.50     1.60     1.10
    Metal1     drawing     11.12    10.08    12.52    10.40
    Metal1     pin         11.12    10.08    12.52    10.40
    Metal1     fill         0.00     0.00     1.60     3.00
    Metal2     drawing      0.69     0.34     0.41    10.71
    Metal2     pin         11.63        -    15.66        -
    Metal2     fill         0.00     0.00     1.00     1.00
    Metal3     drawing      0.73     0.00     0.46     8.81
    Metal3     pin         12.10     0.00    16.64        -
    Metal3     fill         0.00     0.00     1.00     1.00
    Metal4     drawing      0.00     0.38     0.00     8.86
    Metal4     pin          0.00        -     0.00        -
    Metal4     fill         0.00     0.00     1.00     1.00
    Metal5     drawing      0.32     0.34     0.46     1.85
    Metal5     fill         0.00     0.00     1.60     6.00
    TopMetal1  drawing     11.12        -    12.52     1.85
    TopMetal1  pin         11.12        -    12.52     1.85
    TopMetal2  fill         0.00     0.00     6.00     6.00

Against 2.2's figures (r27) the pins and the fill stand where they were.
Metal5 wiring now comes within 0.32 um of the south edge and 0.46 um of
the north edge (11.84 and 16.26 um in 2.2), still inside the outline;
Metal3 and Metal4 wiring come within 8.81 and 8.86 um of the east edge
(10.67 and 15.85), and GatPoly keeps 11.56 um from the south edge (11.64).
The integration notes give the Metal5 change. The 3 um keep-out of the
integration notes still rests on the widest clearance of the block's own
fill (TopMetal2). No DRC run placed the block beside a neighbour's shapes.

Liberty releases
================

``make liberty-compare`` ran in the release run's clone (b6cea73) with its
build folder, so that no stage was built again, on the parasitics of the
run's sign-off: each mode at the slow and fast corners, once with the
kit's standard cell Liberty (release 0.1.4, which the layout flow uses)
and once with the flow platform's copy (0.1.3, which sign-off reads), 12
sessions in 38 s. Worst slack, ns::

    mode   corner  Liberty    setup    hold
    func   slow    kit        -0.083  +0.364
    func   slow    platform   +0.046  +0.375
    func   fast    kit        +2.680  +0.109
    func   fast    platform   +2.713  +0.118
    shift  slow    kit        +0.929  +0.364
    shift  slow    platform   +0.935  +0.375
    shift  fast    kit        +3.020  +0.109
    shift  fast    platform   +3.030  +0.118
    bist   slow    kit        -0.083  +0.364
    bist   slow    platform   +0.046  +0.375
    bist   fast    kit        +2.680  +0.109
    bist   fast    platform   +2.713  +0.118

With the kit's Liberty 2.3 misses setup at the slow corner by 0.083 ns in
``func`` and ``bist``, on one endpoint; the next has +0.010 ns. 2.2 met it
by +0.141 ns (r27). The path is the statistics sweep to bank 3's
statistics macro, the worst path of sign-off's own timing (+0.049 ns)::

    u_stats.sweep$_DFFE_PN0P_/CLK    clock network 2.582 ns
    u_stats.sweep$_DFFE_PN0P_/Q      0.390   2.972
    ... 12 inverters, buffers and a22oi cells, two of them with 0.8 to 1.6 ns slews
    u_stats.u_bank3.u_mv.g_512x64.u_macro/A_ADDR[8]    arrival 10.229, required 10.146

Against 0.1.3 each cell of it is up to 16 ps slower in 0.1.4, and the
clock trees too: the launch clock arrives 0.034 ns later and the capture
clock 0.039 ns earlier, so the data arrives 0.111 ns later and the slack
falls by 0.129 ns. The next endpoint with 0.1.4, a memory test fail flag
of the symbol buffer (``u_symbuf.u_bank3.u_collar.bist_fail``), keeps
+0.010 ns (+0.103 with 0.1.3). The sign-off limit is met with the Liberty
that sign-off reads; with the kit's newer release it is not. The block is
signed off with 0.1.3, and the integration notes say that the chip must be
timed with it. This is listed among the README's weaknesses and is not
mended in 2.3: a mend is a change to the layout, which would need the
whole sign-off and the checks of this record again.

Memory and time
===============

A sampler of ``free -m`` every 30 s beside the run read the most used
memory at 34,581 MiB, 3,091 s after the start of ``make signoff``, inside
the aim of 36 GB for 5 jobs. The run took 79 minutes in all against 98 for
2.2 (r25); the sign-off tool's last check (``mutants``) ended 4,198 s in,
against 5,254 s in r25.

CI
==

A clean clone of 69c4570 (the RTL, flow and checks of b6cea73, with 2.3's
views) passed all 17 steps in 1,628 s with an empty home folder, beside
the kit's extra DRC rules on 3 jobs; the sign-off tool's layout checks took
1,217 s, its RTL checks 914 s and its early check 828 s.

After the release run, a clean clone of b6cea73, alone on the machine,
failed 1 of 17 steps in 3,203 s: the equivalence proof of the routed
netlist with the RTL (``equiv-final``) ended undecided when its 3,000 s
budget ran out, on 34 compare points of the window's product register
(``u_window.prod_i``). It had run beside the sign-off tool's early,
layout and RTL checks for its first 900 s or so, and used 5.8 cores on
average of the 8 threads it asked for. The same netlist (the release run's,
SHA-256 bd58b749...) proved alone with ``make equiv-final`` in the release
run's build folder is equal to the RTL in 102 s. The step took 41 and 50 s on
release 1.0 (r13, r14) and passed inside the 1,628 s run above, so how far
the proof's search gets within its budget depends on the load beside it. Commit 4d0e7e4 runs the step last,
after the early and layout checks (scripts/ci.sh). A clean clone of 4d0e7e4
with an empty home folder, alone on the machine, passed all 17 steps in
1,070 s (18 minutes); the equivalence proof took 80 s, the sign-off tool's
layout checks 750 s, its RTL checks 733 s and its early check 503 s.

Not run
=======

Nothing that this release's checks call for was left out: the whole
sign-off, the project's own checks, the kit's extra DRC rules, the edge
clearances and the Liberty comparison ran on this GDS. The extra DRC ran
on layout 3 before the release run rebuilt it, on the same bytes. The
mutant check ran inside the release run on the RTL of b6cea73, which is
that of 36dae21.
