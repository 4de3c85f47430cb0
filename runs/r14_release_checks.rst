===========================================================================
r14: the kit's extra DRC rules, Liberty releases and edge clearances on 1.0
===========================================================================

Three checks on the layout of release 1.0 that the release run does not
make. All read the layout that ``make`` built for r12 (from commit 840d343):
its final DEF is byte for byte that of the release run r13 (SHA-256
67e2fd4a...), and ``scripts/gds_compare.py`` found its merged GDS of the
same geometry as r13's, the two files differing only in the time stamps
that the GDS writer puts into each cell. The timing and edge sessions ran
at commit 33afa3a; the rule table's script and ``make drc-extra`` came with
this record.

.. image:: ../doc/img/ins_units_r12.png
   :width: 100%

The kit's extra DRC rules
=========================

The extra rules ran on the release GDS, alone on the machine but for short
timing and GDS-reading sessions, with the command that ``make drc-extra``
runs, given an output folder of its own::

    signoff run signoff/ins_drc_extra.toml -j 3 --only drc \
      -D layout=build/ins/6_final -D synth=build/ins/1_synth.v \
      --out build/signoff/drc_extra_r14

It started at 01:15 and took 152 minutes (9,128 s for the check). The
sign-off tool's lines::

    PASS  drc          3 of 3 items passed, 9128 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
            RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
            RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    SIGNOFF PARTIAL ins-drc-extra (not signed off): 1 passed; not run: lock, ...

Its items: ``gds/wires`` (0 shapes of the database missing from the GDS),
``gds/cells`` (0 cells differ) and ``deck`` (862 KLayout rules and the
density rules). runs/r14_drc_rules.csv lists every rule of the decks with
its markers, as ``scripts/drc_rule_table.py`` read them from the decks'
report databases; the same script read the r08 run's databases (the last
run of these rules, r10) and found its 533,745 fill markers there.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - markers
     - time (s)
     - peak memory (GB)
   * - main, back end (``back``)
     - 540
     - 0
     - 1,251
     - 5.3
   * - main, front end (``front``)
     - 41
     - 0
     - 1,004
     - 6.8
   * - main, wells (``wells``)
     - 9
     - 0
     - 614
     - 2.9
   * - density
     - 7
     - 0
     - 1,870
     - 1.9
   * - extra, ``extra0`` (wells, implants, Activ and GatPoly fill,
       contacts, devices, seal ring, pads)
     - 179
     - 0
     - 7,418
     - 8.6
   * - extra, ``extra1`` to ``extra4`` (the latch-up rules LU.a, LU.d,
       LU.d1, LU.c and LU.c1)
     - 5
     - 0
     - 820, 2,320, 2,231, 1,826
     - 2.2 to 5.9
   * - extra, ``extra5`` (metal rules beside wide metal, metal fill,
       vias, slots)
     - 88
     - 0
     - 1,386
     - 6.2
   * - all
     - 869
     - 0
     - 
     - 

The main deck (back, front, wells and density) is the one that every
sign-off run makes; the extra decks are the six ``extra`` ones.

No marker is left. The Metal2 to Metal4 fill rules (M2Fil.a1 to M4Fil.b),
which held every marker on the r08 GDS (533,745 in the decks' databases),
now pass: the fill generator
opens its pieces to 1.0 um and takes out every piece that a width or space
check still flags (r10). The SRAMs are the kit's black boxes and were not
checked inside, as in every run of the deck.

Liberty releases
================

The layout flow times with the kit's standard cell Liberty (release 0.1.4),
sign-off with the flow platform's copy (0.1.3), which is faster on some
cells. ``make liberty-compare`` timed the final layout in each mode at the
slow and fast corners with each release, in one session apiece, on the
parasitics of the r12 sign-off run (its own extraction). A second pass read
the flow's own extraction instead (the SPEF of the clock-tree report,
``COMPARE_SPEF_slow`` and ``COMPARE_SPEF_fast`` set to it).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - Liberty
     - setup (ns), sign-off's extraction
     - hold (ns), sign-off's extraction
     - setup (ns), flow's extraction
     - hold (ns), flow's extraction
   * - func, bist
     - slow
     - 0.1.3 (platform)
     - +0.113
     - +0.331
     - +0.114
     - +0.332
   * - func, bist
     - slow
     - 0.1.4 (kit)
     - +0.083
     - +0.329
     - -0.010
     - +0.330
   * - func, bist
     - fast
     - 0.1.3 (platform)
     - +2.784
     - +0.110
     - +2.787
     - +0.111
   * - func, bist
     - fast
     - 0.1.4 (kit)
     - +2.754
     - +0.109
     - +2.755
     - +0.110
   * - shift
     - slow
     - 0.1.3 (platform)
     - +1.089
     - +0.331
     - +1.088
     - +0.332
   * - shift
     - slow
     - 0.1.4 (kit)
     - +1.076
     - +0.329
     - +1.075
     - +0.330
   * - shift
     - fast
     - 0.1.3 (platform)
     - +3.059
     - +0.110
     - +3.062
     - +0.111
   * - shift
     - fast
     - 0.1.4 (kit)
     - +3.049
     - +0.109
     - +3.052
     - +0.110

With 0.1.3 and sign-off's extraction the sessions give sign-off's own
figures (+0.113 and +0.110 ns in r12), so the sessions time as sign-off
does. With 0.1.4 the block still meets timing on sign-off's extraction, at
+0.083 ns. The SRAM read captures, which set the margin with 0.1.3, lose
only 30 ps, since most of their delay is the macro's; logic paths lose
more. Tracker 1's gradient path (``error_q[11]`` to ``gradient_i[27]``,
28 gates after the launch flop) goes from +0.416 to +0.123 ns on sign-off's
extraction and from +0.285 to -0.010 ns on the flow's, which reads it
0.13 ns slower, spread over the gates' delays (31 of the path's arcs are
slower on the flow's extraction, one faster). The flow's extraction and
sign-off's agree within 1 ps on the worst SRAM read path.

The r08 figure of the integration notes (0.15 ns short with 0.1.4) is
replaced by these.

Edge clearances
===============

``make edge-clearance`` measured the distance from the outline (the
prBoundary shape, 5600 x 1400 um) to the nearest shape of each layer within
20 um of each edge, by purpose. Shapes inside the kit's cells and SRAMs
count. A dash is no shape within 20 um; no shape lies outside the outline.

::

    layer      purpose     south     west    north     east
    Activ      drawing     11.19    10.08    12.59    10.40
    Activ      fill         0.00     0.00     1.60     3.60
    GatPoly    drawing     11.56    10.20    13.15    10.56
    GatPoly    fill         0.00     4.50     1.60     1.10
    Metal1     drawing     11.12    10.08    12.52    10.40
    Metal1     pin         11.12    10.08    12.52    10.40
    Metal1     fill         0.00     0.00     1.60     3.00
    Metal2     drawing      0.69     0.38     0.41    11.26
    Metal2     pin         11.63        -    15.66        -
    Metal2     fill         0.00     0.00     1.00     1.00
    Metal3     drawing      0.73     0.00     0.41    11.21
    Metal3     pin         12.10     0.00    16.64        -
    Metal3     fill         0.00     0.00     1.00     1.00
    Metal4     drawing      0.00     0.38     0.00    15.85
    Metal4     pin          0.00        -     0.00        -
    Metal4     fill         0.00     0.00     1.00     1.00
    Metal5     drawing      0.32     0.34     0.88     1.85
    Metal5     fill         0.00     0.00     1.60     6.00
    TopMetal1  drawing     11.12        -    12.52     1.85
    TopMetal1  pin         11.12        -    12.52     1.85
    TopMetal2  fill         0.00     0.00     6.00     6.00

The figures match what the integration notes gave from the r08 GDS: fill
touches the south and west edges on every layer but GatPoly on the west,
and comes within 1 to 6 um of the north and east edges; the signal pins on
Metal3 (west) and Metal4 (north and south) reach the outline, other wires
come within 0.32 um, and the easternmost TopMetal1 strap within 1.85 um.
The 3 um keep-out of the integration notes still rests on the widest
clearance of the block's own fill (TopMetal2); no DRC run placed the block
beside a neighbour's shapes.

CI
==

``.ci/run`` on a clean clone of commit d1b1d49 (this record's first
commit), with an empty home folder and nothing else on the machine, passed
all 11 steps in 2,703 s. Its rebuilt final DEF is byte for byte that of r12
and r13 (SHA-256 67e2fd4a...).

::

    model-test         PASS     2
    vectors-check      PASS     3
    signoff-ci         PASS   693
    place              PASS    49
    floorplan-check    PASS     3
    early              PASS   576
    eco                PASS   282
    final-check        PASS    18
    signoff-layout     PASS  2075
    equiv-final        PASS    50
    gate-checks-final  PASS    14
    ci: 11 passed, 0 failed in 2703 s
