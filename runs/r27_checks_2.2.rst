=====================================================================
r27: the kit's extra DRC rules, edge clearances and Liberty on 2.2
=====================================================================

Three checks that the release run of 2.2 (r25) does not make, on release
2.2's layout, which stays the one that goes to the chip. Each ran on the
release run's own files, from its build folder: the merged GDS with
SHA-256 96c2bf121707ec0e1228a545f63c055453f7f82d084b2b01f019c5cc6ea13473
and the DEF with e60281c3a4ffdcf7b7316106f99c920f43ccee9e9e3e2a39f71056d8d0d11664,
the SHA-256 that r25 gives. The picture is that layout, drawn in r25.

.. image:: ../doc/img/ins_units_r25.png
   :width: 100%

The kit's extra DRC rules
=========================

The GDS, DEF and synthesis netlist were copied from the release run's
build folder to build/drc22, and the command of ``make drc-extra`` ran on
them with 3 jobs::

    signoff run signoff/ins_drc_extra.toml -j 3 --only drc -D layout=build/drc22/6_final \
      -D synth=build/drc22/1_synth.v --out build/signoff/drc_extra22
    python3 scripts/drc_rule_table.py build/signoff/drc_extra22/drc \
      --out runs/r27_drc_rules.csv --run r27

It started at 19:35 and ended at 22:17, 2 hours 42 minutes (9,689 s for
the check), 46 minutes over r23's on 2.1, since the model study of r26 ran
on 12 processes beside it for most of that time::

    PASS  drc          3 of 3 items passed, 9689 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
            RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
            RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The rule table, runs/r27_drc_rules.csv::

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

No marker, as on 2.1's GDS (r23) and 1.0's (r14); the table lists the same
869 rules as r23's. The largest process of the run held 10.8 GB
(GNU time). The SRAMs are
checked as the kit's black boxes only.

Edge clearances
===============

``python3 scripts/edge_clearance.py build/drc22/6_final.gds --top ins``
(the command of ``make edge-clearance``, about 10 s) measured the distance
from the outline (the prBoundary shape, 5600 x 1400 um) to the nearest
shape of each layer within 20 um of each edge, by purpose. Shapes inside
the kit's cells and SRAMs count. A dash is no shape within 20 um; no shape
lies outside the outline::

    layer      purpose     south     west    north     east
    Activ      drawing     11.19    10.08    12.59    10.40
    Activ      fill         0.00     0.00     1.60     3.60
    GatPoly    drawing     11.64    10.20    13.04    10.56
    GatPoly    fill         0.00     4.50     1.60     1.10
    Metal1     drawing     11.12    10.08    12.52    10.40
    Metal1     pin         11.12    10.08    12.52    10.40
    Metal1     fill         0.00     0.00     1.60     3.00
    Metal2     drawing      0.69     0.34     0.41    10.71
    Metal2     pin         11.63        -    15.66        -
    Metal2     fill         0.00     0.00     1.00     1.00
    Metal3     drawing      0.73     0.00     0.46    10.67
    Metal3     pin         12.10     0.00    16.64        -
    Metal3     fill         0.00     0.00     1.00     1.00
    Metal4     drawing      0.00     0.38     0.00    15.85
    Metal4     pin          0.00        -     0.00        -
    Metal4     fill         0.00     0.00     1.00     1.00
    Metal5     drawing     11.84     0.34    16.26     1.85
    Metal5     fill         0.00     0.00     1.60     6.00
    TopMetal1  drawing     11.12        -    12.52     1.85
    TopMetal1  pin         11.12        -    12.52     1.85
    TopMetal2  fill         0.00     0.00     6.00     6.00

Against 2.1's figures (r23) the pins and the fill stand where they were.
The routed wires moved with the new layout: Metal2 now comes within 0.34 um
of the west edge (7.09 in 2.1), and Metal5 keeps 11.84 um from the south
edge and 16.26 from the north (0.74 and 0.46 in 2.1); GatPoly keeps 11.64
from the south (11.56). The 3 um keep-out of the integration notes still
rests on the widest clearance of the block's own fill (TopMetal2). Metal3
reaches the west edge and Metal4 the south and north edges, where the pins
are, and fill touches the south and west edges, as in 2.1. No DRC run
placed the block beside a neighbour's shapes.

Liberty releases
================

``make liberty-compare`` ran in a clone of 0041d6d whose build folder was
the release run's, so that no stage was built again, on the parasitics of
r25's sign-off run: each mode at the slow and fast corners, once with the
kit's standard cell Liberty (release 0.1.4, which the layout flow uses)
and once with the flow platform's copy (0.1.3, which sign-off reads), 12
sessions in 69 s. Worst slack, ns::

    mode   corner  Liberty    setup    hold
    func   slow    kit        +0.141  +0.331
    func   slow    platform   +0.180  +0.334
    func   fast    kit        +3.177  +0.096
    func   fast    platform   +3.271  +0.109
    shift  slow    kit        +2.026  +0.331
    shift  slow    platform   +2.181  +0.334
    shift  fast    kit        +3.539  +0.096
    shift  fast    platform   +3.597  +0.109
    bist   slow    kit        +0.141  +0.331
    bist   slow    platform   +0.180  +0.334
    bist   fast    kit        +3.177  +0.096
    bist   fast    platform   +3.271  +0.109

With the kit's Liberty, 2.2 meets setup by +0.141 ns and hold by +0.096 ns
(the platform's copy: +0.180 and +0.109; sign-off's own timing gave
+0.181 and +0.109 in r25). 2.0 had +0.069 ns of setup with the kit's
Liberty (r20).
