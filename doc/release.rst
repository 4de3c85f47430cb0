========
Releases
========

Release 2.3
===========

Release 2.3 mends the one fault of 2.2 that simulation at its ports left:
the canceller missed the specification's depth case on a few data sets in
a thousand (24.8 dB at the least in the reference model). Each tracker now
sets its frequency word from an estimate of the carrier's frequency, made
from sums of its own input turned down by its NCO over segments of 512
valid samples, in place of the sign trim (design specification, "Frequency
estimate"). In the reference model the case reaches 26 dB on every one of
2,200 data sets (least 26.22 dB, median 31.6), and carriers 3 and 6 dB
weaker are cancelled by about 28 and 25 dB where 2.2 gave 23 and 12 (r28).
``TRIM_STEP`` at 0 makes the estimate change no frequency word (a tracker
that starts with 0 keeps its bin centre, and one already changed keeps the
word its last change set), and any other value turns the estimate's changes
on; ``TRIM_INTERVAL`` is kept as a register and no longer used.

The bench case ``depth`` on data set 400 fails on 2.2's RTL and passes on
2.3's, and ``make depth-sets`` passes. The block was laid out anew from
synthesis. It was made at commit b6cea73, and its release run r29
(runs/r29_release.rst) passed the whole sign-off on it, with the kit's
extra DRC rules clean.

Known weaknesses of 2.3
-----------------------

* The frequency estimate adds about 0.31 mm2 of cells, so the layout fills
  66.4% of the core, outside the 62% +/- 1 point rule from which the
  outline was fixed; the outline stays and the miss stands in
  signoff/pending (r28).
* A carrier drifting by 0.1 bin over fourteen frames is cancelled 0.7 dB
  worse at the median than in 2.2 (21.6 against 22.3 dB, r28).
* The setup margin at the slow corner is +0.049 ns, on the statistics
  sweep to a macro, under the project's aim of +0.10 ns (r28).
* With the kit's standard cell Liberty (release 0.1.4) that path misses
  setup at the slow corner by 0.083 ns; the block is signed off with the
  flow platform's copy (0.1.3), and the chip must be timed with it (r29).
* 2.2's weaknesses stand but for the depth case, the weaker carriers and
  the trim probe.

Release 2.2
===========

Release 2.2 mends four faults of 2.1's RTL that simulation at its ports
showed, and is laid out anew from synthesis (run r24):

* A register read that met ``rst_n`` could come back accepted with data 0.
  The register file's read data and the memory test's fail bits now have
  no reset, and ``STATUS.bist_failed`` takes the fail bits only once a
  test's clear has landed since the last core reset.
* ``STATUS.accepting`` read 1 during a framing fill.
* Writing ``TRIM_INTERVAL`` to 0 while a tracker trimmed could make one trim
  use a stale ``P``.
* The canceller missed the specification's depth case on about a third of
  the data sets. The trim step now halves after a tracker's first 1536 and
  2048 trim points, and each trim kicks the NCO phase.

Each fault has a test that fails on 2.1's RTL and passes on 2.2's. The
constraints now hold ECO 2's shift timing of the resets, so the flow
repairs their removal in scan shift, and no spare cell is used. Every pin
stands where release 1.1's LEF has it. It was made at commit 0041d6d.
Its release run, r25 (runs/r25_release.rst), started from a clean checkout
of that commit beside the locked files, with an empty build folder, alone
on the machine, and ``make signoff SIGNOFF_ARGS=--release`` gave
``SIGNOFF PASS`` (31 passed) with the power goal met; the project's own checks passed.

The kit's extra DRC rules found no marker on 2.2's GDS, and with the
kit's standard cell Liberty it meets setup by +0.141 ns and hold by
+0.096 ns (r27).

The chip sees the four changes of function, new timing models and masks,
and new clock insertion delays (doc/integration.rst). The views of 2.2 are
in views/, and the release run's record lists them with their sizes and
SHA-256. ECO 2's stage, patch, sign-off configuration and 2.1's views stay
in the tree and run at 27f3afd (eco/README.rst).

Known weaknesses of 2.2
-----------------------

* In the reference model, 4 of 900 data sets of the depth case without a
  prefix fall short of 26 dB, the least at 24.8 dB; ``make depth-sets``
  fails on one of its 400 sets, listed in signoff/pending (r24). 1 of a
  second group of 1,100 falls short too, and no schedule of the sign trim
  tried does better on it (r26).
* Carriers weaker than the depth case's, or drifting, are cancelled worse
  than in 2.1: one 6 dB weaker by about 12 dB in place of 22 (r24, r26).
* The five new bench runs are outside the sign-off tool's bench of twelve
  runs, so its mutant and coverage checks do not run them (r24).
* 2.1's weaknesses stand, but for ECO 2's patch and the scan-mode ring test
  on the RTL only.

Release 2.1
===========

Release 2.1 is release 2.0 with one metal-only ECO, ECO 2, on the spare
cells of its final layout (eco/README.rst, run r21). Its function, cells,
placement and clock trees are 2.0's, so the locked bench and cases are
2.0's as well. In scan shift the reset ports are ``tck`` inputs, and
release 2.0's constraints cut their hold side, so the removal of ``rst_n``
and ``ring_rst_n`` at the first stages of the core and ring reset
synchronizers was never signed off and missed by up to 0.052 and 0.086 ns
at the fast corner. ECO 2 puts five spare cells on those two branches, and
its constraints, a patch on a copy of 2.0's, time the three resets in shift
as ``tck`` inputs with recovery and removal at every flop they reach. The
removal there is now at least +0.105 ns at the fast corner in the
project's report. Eight masks change (Via1 to Via4 and Metal2 to Metal5).
It was made at commit 27f3afd. Its release run, r22
(runs/r22_release.rst), started from a clean checkout of that commit beside
the locked files, with an empty build folder, alone on the machine: ``make
signoff SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS`` for release 2.0 and
for release 2.1, the power goal included, and the project's own checks
passed on 2.1's layout, the exceptions report among them. The kit's extra
DRC rules found no marker on 2.1's GDS (r23).

The chip sees new shift-mode timing models for the reset pins and new
masks, and nothing else (doc/integration.rst). The tester must change the
resets in scan mode only in the window that the interface specification
gives.

The views of 2.1 are in views/eco2/. Releases 2.0 and 2.1 are rebuilt
together from the 2.1 release commit 27f3afd with ``make signoff
SIGNOFF_ARGS=--release``: it builds 2.0 from synthesis, signs it off with
its own checks, then builds ECO 2 on its final database and signs that off
with signoff/ins_eco2.toml. Release 2.2 took eco/eco2_constraints.patch into
constraints/.

Known weaknesses of 2.1
-----------------------

* The ECO's constraints are a patch on a copy of 2.0's, and the sign-off
  configuration of 2.1 adds the shift-mode budget of ``rst_n`` and
  ``trst_n``, which the specification's port table does not give (r21).
* The scan-mode ring test that catches the ring clock mux's mutant runs on
  the RTL only (r21).
* The release run peaked at 36.2 GB, 0.2 GB over the aim (r22).
* Release 2.0's weaknesses below stand, but for the resets' removal and
  the extra DRC rules.

Release 2.0
===========

Release 2.0 goes to a full-layer respin in place of release 1.1. Its
function is 1.1's: ECO 1 (``out_erasure`` also 1 for every bin whose
``out_ingress`` is 1) is written into the RTL, the model and the
specifications, and the bench and its cases are 1.1's, unchanged. Its power
at the peak workload falls from 382.3 to 352.49 mW (doc/power_recovery.rst,
runs r17 to r19): 27 clock gates on register banks that load rarely, each a
wrapper instance opened by scan enable with its enable from chained flops,
buf_4 leaf buffers in the clock trees, spare flip-flops with their clocks
tied low, and power recovery on cells with slack. The proposal was reviewed
before its RTL (design review record, P1 to P8), and RTL freeze for 2.0 was
declared at 78cbde1. It was made at commit 268abe6. Its release run, r20
(runs/r20_release.rst), started from a clean checkout of that commit with an
empty build folder, alone on the machine: ``make signoff
SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS`` with the power goal met, and
the project's own checks passed.

The chip sees 2.0 as 1.1 with new timing models and power figures. The
outline, the pins (placed from 1.1's LEF, flow/pin_table.tcl), the supply
straps and the LEF's obstructions are 1.1's, which ``make lef-compare``
checks; the LEF differs only in the antenna figures of 153 pins. The timing
models change by up to 1.7 ns at the slow corner, within the
specification's port budgets (doc/integration.rst).

The views of 2.0 were in views/ (``make views``, ``make views-update``)
up to the 2.1 release commit, and the release run's record lists them with
their sizes and SHA-256. Release
1.1's LEF stays as views/release_1.1/ins.lef for the comparison. Releases
1.0 and 1.1 are rebuilt from fc069ce with ``make signoff
SIGNOFF_ARGS=--release`` (README).

Known weaknesses of 2.0
-----------------------

* The scan-mode removal checks of the two reset synchronizers' first stages
  miss by up to 0.086 ns in the project's own exception report (r19, r21),
  listed in signoff/pending; release 2.1 mends them.
* Power recovery by downsizing gave 0.1 mW at the peak, not 3 (r19).
* Two new mutant survivors: the held-open read flag (caught by the gate
  enable checks) and the ring clock mux's scan input (not run through the
  scan check) (r19).
* The kit's extra DRC rules were not run on the 2.0 GDS; they found
  nothing on 2.1's (r23).

Release 1.1
===========

Release 1.1 is release 1.0 with one functional ECO, made on the spare cells
with metal and via changes only, because release 1.0's base layers are
already with the mask shop. From 1.1 on, ``out_erasure`` is 1 for every bin
whose ``out_ingress`` is 1, in addition to the bins of a hit frame, an
erased frame or a deviation (eco/README.rst). It was made at commit
fc069ce. Its release run, r16 (runs/r16_release.rst), started from a clean
checkout of that commit with an empty build folder, alone on the machine:
``make signoff SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS`` for release
1.0 and for the ECO, and the project's own checks passed on both layouts.
The ECO's own record is r15 (runs/r15_eco1.rst).

The ECO takes two spare cells of release 1.0: ``spare_3_2_sg13g2_buf_4_0``
beside the ingress flag's driver and ``spare_8_1_sg13g2_mux2_2_0`` beside
the ``out_erasure`` register, wired as an OR of the two registers' old
inputs. Seven nets are routed again, two of them new. No cell is added,
removed, moved or resized, and the base layers, the top metals, the pins
and the outline equal release 1.0's.

.. list-table::
   :header-rows: 1

   * - layers
     - release 1.1 against 1.0
   * - NWell, Activ, GatPoly, Cont, implants and their fill
     - equal
   * - Metal1
     - equal (each new Via1's pad lies on a cell pin)
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed (eight masks)
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - equal

The router took the long new net (about 930 um from the buffer to the mux)
up to Metal5, and the new wiring of ``out_erasure``'s input up to Metal4.
Holding the changed nets under Metal3 would keep Via3, Metal4, Via4 and
Metal5 as well, but the router in this flow then routed the whole block
again (tools/README.rst), so 1.1 changes eight masks. The DEF comparison
names Metal1 among the changed layers, because the DEF writes each Via1 on
Metal1; the GDS comparison of the release run shows the Metal1 geometry
unchanged (r16).

The views of 1.1 came from the ECO's layout (``make eco1-views`` at
fc069ce, LEF and Liberty in views/eco1/ there), and the release run's record lists them
with their sizes and SHA-256. The LEF equals 1.0's. The merged GDS of both
releases is written without time stamps, so a clean rebuild gives the same
SHA-256.

Known weaknesses of 1.1
-----------------------

Release 1.0's weaknesses stand, and these come with the ECO:

* Eight masks change where four of them could in principle have been kept
  (above, r15, r16).
* The equivalence checker's search on the ECO's netlist is not repeatable
  on its own: the release run's proof gave no verdict in 50 minutes, where
  runs on the same inputs had ended in about a minute. With the register
  guesses of a passing proof as a hint it ended in 61 to 112 s in seven
  runs and gave no verdict after ten minutes in an eighth, so CI does not
  run it (r16, tools/README.rst).
* The new rule is exercised by 52 changed bins of the model's cases and by
  the bench's own check on every valid bin, a small set for a rule that
  holds on every flagged bin.
* The cone comparison judges only the changed register, and the other
  cones rest on the equivalence proof (r15).

Release 1.0
===========

Release 1.0 is Coelacanth-INS as the chip team takes it at tape-in freeze,
made at commit e8ac822. Its run, r13 (runs/r13_release.rst), started from a
clean checkout of that commit with an empty build folder. ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the layout from synthesis and every view,
and the sign-off tool gave ``SIGNOFF PASS`` under the release bars, which
allow nothing open. The project's own checks passed after it, among them
the memory test on the final netlist with every macro's fail bit named.

The layout is the closure layout of run r12, whose whole sign-off run with
``--record`` wrote the figures in runs/signoff.csv that the release run was
compared with. Its slow-corner setup margin is +0.113 ns and its hold
margin +0.110 ns, in every mode.

Contents
--------

``make views`` builds the hand-off set from the final layout into
build/ins/views/, and ``make views-manifest`` lists every file with its size
and SHA-256, so that the chip team can check the files it receives. The
manifest of the release run's views is in its record. Only the LEF and the
Liberty models are committed (views/), and the release run checked that
they equal the ones it built.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - merged GDS, with metal, Activ and GatPoly fill
     - ins.gds
   * - abstract
     - ins.lef
   * - timing models, functional mode
     - ins_slow.lib, ins_typ.lib, ins_fast.lib
   * - timing models, shift mode
     - ins_shift_slow.lib, ins_shift_typ.lib, ins_shift_fast.lib
   * - final netlist, without and with supply pins
     - ins.v, ins_pg.v
   * - parasitics, one for each extraction corner of sign-off
     - ins_slow.spef, ins_typ.spef, ins_fast.spef
   * - constraints of each mode
     - ins_func.sdc, ins_shift.sdc, ins_bist.sdc
   * - sign-off record
     - runs/signoff.csv (run r12) and the record of the release run (r13)

The integration notes (doc/integration.rst) give the pins, supply taps,
clocks, resets, scan, memory test, power, keep-out and what the views leave
out.

Known weaknesses
----------------

* The kit's extra DRC rules are not part of the release run. They ran on
  the release GDS afterwards (r14, same geometry as r13's GDS) and left 0
  markers in all 869 rules; the SRAMs are checked as black boxes only.
* The sign-off extraction read one net (``_104024_``) as open although its
  wire reaches every pin. A cell moved in the ECO stage mends it (r12). The
  cause was found later in the sign-off tool's extractor, which drops a
  link where one statement of a net ends, the next starts and three more
  shapes meet (r15).
* Four mutants survive (r09). Tracker 0's clock gate held open and
  ``REFUSED_COUNT`` saturation are caught only in the project's simulator,
  because the sign-off bench may not reach into the design. Bank 3's collar
  releasing its enables a cycle early and the symbol buffer's ``framed`` are
  shown unreachable by bench probes and by reading the RTL, not by a proof.
* The layout flow times with the kit's standard cell Liberty (release 0.1.4)
  and sign-off with the flow platform's copy (0.1.3). Measured after the
  release on the same layout (r14), 0.1.4 leaves +0.083 ns of setup at the
  slow corner with sign-off's extraction (+0.113 ns with 0.1.3) and +0.109 ns
  of hold at the fast corner. The chip should be timed with 0.1.3, the
  release that the block was signed off with.
* The reset ports' hold cut inside one clock rests on a probe in the
  project's simulator, not on a proof.
* The GDS carries TopMetal2 fill over the block while the LEF leaves that
  layer to the chip. The distances from the outline to the block's shapes
  are measured on the release GDS (``make edge-clearance``, r14), but the
  3 um keep-out rests on the fill's widest clearance: no DRC run has placed
  the block beside a neighbour's shapes at that distance.
* The block is about 17% over the first planned size; the specification's
  sizing section gives the measured 129,148 cells.
* The sign-off routing check skips some enclosure rules of the LEF and holds
  nets with a non-default rule to the LEF's spacing (its own notes).
