=========================================
r15: ECO 1 on release 1.0, and its record
=========================================

ECO 1 makes ``out_erasure`` 1 for every bin whose ``out_ingress`` is 1
(eco/README.rst). This run built it on release 1.0's final database with
``make eco1`` at commit f01a3e7, checked the layout against release 1.0, ran
the sign-off tool on it, wrote its figures to runs/signoff.csv with
``--record``, and ran the project's own checks on it. The whole sign-off
run of the ECO under the release bars belongs to the release run of 1.1.

.. image:: ../doc/img/ins_eco1_r15.png
   :width: 100%

The edit
========

The patched RTL was synthesized in the copy (17 s) and its cones compared
with release 1.0's final netlist (build/eco1/cones.rpt):

::

    u_output.out_erasure$_DFF_PN0_/D: fan-in changed, 2 start points before, 277 after, 275 added, 0 removed
    registers whose fan-in changed: 1
    edit: u_output.out_erasure$_DFF_PN0_/D takes its frozen cone (net _047764_) joined with
          the frozen cone of u_output.out_ingress$_DFF_PN0_/D (net _087806_)

Only ``u_output.out_erasure``'s fan-in changed. Its new cone is its old one
joined with the cone of ``u_output.out_ingress``, so the edit is the OR of
the two registers' frozen input nets. Flat synthesis also gave 30,961 other
cones another structure (204 with other start points) although their RTL is
unchanged. The comparison does not judge those, and the proof of the ECO's
netlist against the patched RTL (below) covers them.

Before the gates' places were chosen, the ingress path was read. Its input net
is driven by a ``nor2_2`` at (695, 416) um beside the flag macro, 855 um from
the ``out_erasure`` register at (1536, 253) um, and on release 1.0 with
sign-off's extraction that register's input had 1.705 ns of setup slack at
the slow corner (the kit's Liberty). The flag macro's read data is captured
by flops at its pins, so the path starts at a register. A buffer beside the
driver keeps the long new wire off that net, and the OR sits at the
``out_erasure`` register.

The ECO stage (flow/eco1.tcl, 10 s) took these spares, each the nearest
free one of its master:

.. list-table::
   :header-rows: 1

   * - spare
     - role
     - distance
   * - ``spare_3_2_sg13g2_buf_4_0``
     - buffers ``_087806_`` (ingress register's input)
     - 67.5 um from its driver
   * - ``spare_8_1_sg13g2_mux2_2_0``
     - OR: select and A1 on ``_047764_``, A0 on the buffer's output, output
       to ``out_erasure``'s D
     - 69.6 um from the register

Seven nets were routed again: ``_047764_``, ``_087806_``, the two new nets
and the three tie nets that the spares' inputs left. The router reported 0
violations and the antenna check 0 nets.

Against release 1.0
===================

``make eco1-compare`` compared the DEF and the GDS with release 1.0's:

::

    cells: 383364 before, 383364 after, 0 added, 0 removed, 0 moved, 0 resized
    supply wiring: same
    nets: 2 new, 0 removed, 5 changed in pins or wiring
    masks changed: 9 (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5)
    DEF COMPARE PASSED
    same outside the changed layers: build/ins/6_final.gds and build/eco1/6_final.gds

Every base layer, TopVia1, TopMetal1, TopVia2, TopMetal2 and the fill of
Activ, GatPoly and TopMetal2 are equal in the two GDS files. Metal1 to
Metal5 and Via1 to Via4 differ, nine masks. The new net from the buffer to
the mux runs 928 um on Metal5, and the old branch of ``_047764_`` to the
register ran on Metal4, so those layers change too. (Correction from the
release run r16: the GDS comparison there shows Metal1 equal, since each
new Via1's Metal1 pad lies on a cell pin. The DEF comparison names Metal1
because the DEF writes each Via1 on Metal1; the ECO changes eight masks.)
Holding the changed
nets under Metal3, which would have kept four more masks, was tried. The
router either routed the whole block again (181,248 violations at its
first pass with a top layer of Metal3) or left Metal4 and Metal5 in use
(guides under Metal3, with and without ``-first_nets``), so the ECO keeps
its plain result (tools/README.rst). The DEF compare was seen to fail on the whole-block
reroute and on two bad copies (tests/eco/test_def_compare.sh: a cell moved
by one site, a net outside the edit moved by one track).

The ECO's DEF is byte for byte the same from a clean clone of f01a3e7
(SHA-256 03eacab0...), as is release 1.0's (67e2fd4a...).

Release 1.0's bench on the ECO
==============================

``make eco1-old-bench`` ran release 1.0's sign-off configuration, bench and
cases once with the ECO's final netlist (gatesim, 6 min 47 s). Release 1.0's
synthesized netlist passed all 12 runs and the ECO's netlist failed exactly
the six runs whose cases changed, each at the first bin with ingress and no
erasure of release 1.0:

::

    FAIL  gatesim      18 of 24 items passed, 369 s
      fail final/test=workload: BENCH FAIL at 146553.130 ns: expect record 8342: bin 150 i ff9e q fef7
           erasure 1 ingress 1, expected bin 150 i ff9e q fef7 erasure 0 ingress 1
      fail final/test=acquire: BENCH FAIL at 105139.402 ns: expect record 8493: bin 301 ... erasure 1 ingress 1,
           expected ... erasure 0 ingress 1
      fail final/test=offcentre, flush, reset_traffic, bist: alike

The patched bench passed on the patched RTL (bench, 17 of 17) and on both
the patched synthesis and the ECO's final netlist (gatesim, 24 of 24).

Equivalence
===========

The sign-off equiv check (ECO netlist against the patched synthesis) passed
6 of 6 items. ``make equiv-eco1`` proved the ECO's routed netlist equal to
the patched RTL with the scan inputs held at 0 (``EQUIVALENT``, 80 s on a
quiet machine). With release 1.0's synthesis stages as hints it had given
no verdict after 38 minutes, so it takes the patched synthesis's stages.
Under full load it had not ended after 12 minutes and was stopped to keep
memory for a sign-off run. The sign-off rtl check was not part of the
runs recorded here (see below).

Sign-off
========

The first whole run on 8 jobs ran out of the machine's 47 GB at 37 minutes,
during the DRC and LVS decks, with the tool's own process at 22 GB after the
frozen check. Every check that had ended had passed:

::

    PASS  rebuilt      7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        60 of 60 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       11 of 11 items passed
    PASS  clocks       33 of 33 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       23 of 23 items passed

The figures were then recorded with ``--only`` on the checks that give
them, which also renews runs/signoff.csv for the ECO's configuration
(ins_eco1):

::

    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  bench        17 of 17 items passed, 43 s
    PASS  slack        60 of 60 items passed, 373 s
    PASS  power        5 of 5 items passed, 453 s
    PASS  exceptions   3 of 3 items passed, 753 s
    PASS  routing      6 of 6 items passed, 1922 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.11326 hold_slack_ns=0.11032 power_mw=382.31
    wire_length_um=8.1103e+06 synth_cells=1.2933e+05 cell_area_um2=2.4763e+06

A second run with ``--only constrained --record`` added the count of timed
endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r12)
     - ECO 1 (r15)
   * - setup slack, slow corner
     - +0.113 ns
     - +0.113 ns
   * - hold slack, fast corner
     - +0.110 ns
     - +0.110 ns
   * - power at the peak workload
     - 382.31 mW
     - 382.31 mW
   * - routed wire length
     - 8,109,080 um
     - 8,110,260 um
   * - cells after synthesis
     - 129,129
     - 129,330 (patched RTL)

``make signoff`` now gives the ECO's run 4 jobs. The frozen check takes the
layers that it lists as held, so signoff/ins_eco1.toml lists the four top
layers, which the ECO keeps, and leaves out the nine that it changes.

Timing of the change
====================

On the ECO's layout with sign-off's extraction of this run and the
platform's Liberty (``make eco1-path``):

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - worst through the OR
     - +1.259 ns
     - +0.347 ns
   * - worst through the buffer and the OR
     - +1.259 ns
     - +0.790 ns
   * - into the ingress register
     - +1.790 ns
     - +0.559 ns

The change leaves the block's worst slacks where release 1.0 has them
(+0.113 ns of setup at the slow corner and +0.110 ns of hold, both on
paths that the ECO does not touch), and needs no hold buffer.

Own checks on the ECO's layout
==============================

``make eco1-checks`` passed: spare cells 1.87% of the cell area with the two
used spares counted as logic and the farthest logic cell 155.6 um from a
group, 0 empty sites, no chained junction of the kind that the sign-off
extractor read as open, the scan shift through all 16 chains, the memory
test with all 19 fail bits named and 0, both four-state checks, and the
clock-tree report (build/eco1/clock_tree.rst).

The open net of r12
===================

Net ``_104024_``'s wiring in release 1.0's routed DEF (before the
cell move) was read against both extractions. Five shapes meet at (5422.08,
564.90) um over ``_215210_``'s input: four Metal2 wires and a via, every one
with an end exactly there, overlapping in a full 0.2 x 0.2 um square, on
grid, with no patch. The flow's extraction hangs the branch to ``_215225_``
from that junction. Sign-off's has the branch's metal but no link from its
end to the junction, so the net reads open. The database wire read from
the DEF is the same in both tools, and on a DEF cut down to this one net the
sign-off extractor leaves it open with either rules file. Five rewrites of
the net with the same geometry, changing only the order or direction of
its statements, all extract whole, and with one such line changed in the
full DEF the sign-off parasitics check passed at all three corners. What
sets the net apart is that the statement ending at the junction is followed
by one starting there on the same layer, with three more shapes at the
point. The cause is therefore in the sign-off tool's extractor, which orders
each net's statements into a tree, and not in the layout. Release 1.0's
moved cell keeps the check passing, so there is no pending row.
scripts/def_junctions.py finds such points: one in release 1.0's routed DEF
before the move (``_104024_``), none in its final DEF or in the ECO's. The
pattern is necessary for the fault, not sufficient: on a cut-down test it
also flagged a net that extracted whole.

What was not done
=================

* The whole sign-off run was stopped by the lack of memory, so the ECO's
  drc, lvs, ir, mutants and rtl checks did not run here. They belong to the
  release run of 1.1.
* The changed nets were not held under Metal3 (above), so the ECO changes
  nine masks where four of them could in principle have been kept.
* The equivalence of the ECO's netlist was proved on a quiet machine. Under
  a full sign-off run beside it, it had not ended after 12 minutes (CI runs
  it beside the layout checks).
