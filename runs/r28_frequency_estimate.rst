==============================================================
r28: the frequency estimate, its study run and three layouts
==============================================================

Release 2.2's trim missed the specification's depth case (26 dB within
nine frames, design specification, "Canceller", Depth) on 5 of 2,200 data
sets in the reference model, the least at 24.79 dB (r26). Release 2.3
replaces the trim by a frequency estimate: each tracker sums its input
turned down by its own NCO over segments of 512 valid samples and sets
its frequency word from the phases of those sums (design specification,
"Frequency estimate"). This record covers the model and RTL change, the
study run on the new rule, and the three layouts that led to the one that
goes to the release run.

The rule
========

The rule is ``frame-track-int`` of r26 made bit-exact for hardware. It
differs from the study's integer form in four ways, each fixed before the
figures below were read:

* the angle of a sum is an 18-step CORDIC with a 20-bit angle, rounded to
  16 bits (within one unit of the exact angle for sums of magnitude 2^16 to
  2^28, the model's self-test);
* a change is due 64 samples after the segment whose sums it uses, so that
  the sequencer has time to work the segment out (counts 2112, 10304, then
  every 1024);
* the least-squares slopes use integer weights ``round(2^30 k (N - k) /
  (512 N (N^2 - 1) / 6))`` on the phase differences, and a rounding shift;
* the kick is ``c * 2^(MU+1)``, the lag of the LMS loop's time constant,
  which is 2048 times the change at ``MU`` 10 as in the study.

``Canceller.estimate_sample`` in the model is the rule; release 2.2's trim
stays in model/depth_study.py as the rule ``release-2.2``.

Study run
=========

``python3 model/depth_study.py all --processes 7`` at commit badccdd (the
model of this release), 18 minutes. Depth over frames 10 to 14 in dB, two
groups of data sets as in r26 (tuning: sets 100 to 999 without a prefix and
100 to 299 with 192; fresh: 1000 to 1899 and 300 to 499)::

    rule          group    sets   least    1%   median  below 26 dB
    spec          tuning   1100   26.67  27.58   31.61  0
    spec          fresh    1100   26.22  27.66   31.62  0
    release-2.2   tuning   1100   24.79  27.10   30.96  4
    release-2.2   fresh    1100   25.67  26.95   31.07  1

The least sets under the new rule: 227 (26.67), 880 and 903 in the tuning
group, 1669 (26.22), 1831 and 1740 in the fresh one, all without a prefix.
Set 400 gives 27.23 dB (24.79 under 2.2's trim). The fresh group is not
held out for the rule: the frame-sum rules of r26 were settled after its
figures had been read, and the bit-exact changes above were made on
neither group's figures.

Cases beside the specification's, sets 100 to 147 without a prefix (least /
median, dB)::

    case                       spec          release-2.2
    carrier 3 dB weaker        24.7 / 28.5   18.8 / 22.8
    carrier 6 dB weaker        21.7 / 25.4   10.1 / 12.3
    drifting 0.1 bin           20.1 / 21.6   20.4 / 22.3
    carrier at bin 600.25      27.6 / 31.5   28.0 / 30.8
    TRIM_INTERVAL 1            27.5 / 31.6   25.3 / 28.9
    TRIM_INTERVAL 3            27.5 / 31.6   23.6 / 26.5

The drifting carrier is cancelled 0.3 dB worse at the least and 0.7 dB
worse at the median than under 2.2's trim; it is the one case that loses.
The loss of the data in bins 599 and 602 (least-squares gain of the data's
own bins through the canceller over frames 10 to 14, a measure new in this
run) is 0.15 and 0.17 dB at the median under the new rule and 0.13 and
0.13 dB under 2.2's; the largest single sets, 1.5 to 1.8 dB under both, are
set by the carrier's remainder in five frames rather than by the notch.

In the model, the first change brings f within 0.036 bin of the carrier's
frequency on sets 100 to 147 (0.013 at the median), the second within
0.003 bin, and the tracking changes keep it there (a script outside the
repository that watches the model's changes).

``make depth-sets`` (400 sets) now passes: prefix 0 least 26.7, median
31.4 dB; prefix 192 least 28.3, median 32.2 dB. Its row leaves
signoff/pending. ``make model-test``: 25 passed, with data sets 400 and 263
added to the depth test, the RTL's CORDIC and weight constants held to the
model's (seen to fail on a copy with one constant changed), the angle's
accuracy, and a lone carrier at bin 400.3 followed.

Bench
=====

The bench case ``depth`` moves to data set 400, the model self-test's
case of that seed. On the new RTL all 17 bench runs pass. On release 2.2's
RTL and testbench (0041d6d) with the new case the run fails where the
tracker first holds the carrier::

    BENCH FAIL at 127992.334 ns: expect record 8192: bin 0 i 0046 q ffbf erasure 0 ingress 0, expected bin 0 i 0045 q ffbf erasure 0 ingress 0

The tracker probe now checks the estimate's schedule from the
specification: f moves only at a due count, lands in cycle t + 4, carries
no kick at count 2112 and ``c * 2^(MU+1)`` after, holds at ``TRIM_STEP`` 0,
and the estimate unit is idle when each change is decided and never busy
60 cycles after a segment's end (51 at the most in every run). It failed
on copies of the RTL with the kick's +1 dropped, a change one cycle late,
a sequencer 11 cycles slow and a job 40 cycles late. An experiment that
forced ``TRIM_STEP`` and ``MU`` to toggle every few cycles found that the
RTL takes them from cycle t + 2, which the specification now states and
the probe follows. ``trim_write`` writes ``TRIM_INTERVAL`` and ``TRIM_STEP``
while a tracker follows a drifting carrier to count 68,000, past the
count's wrap; 54 changes and 53 kicks are checked there.

Three layouts
=============

Each is a full layout from synthesis with the committed flow (``make
gds``, 8 threads, about 10 minutes), in the build folder.

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - cells (synthesis)
     - utilization
     - power, peak workload
     - WNS, hold (flow, slow corner)
   * - 1
     - badccdd
     - 149,099
     - 66.81%
     - 373.39 mW
     - 0, +0.10 ns
   * - 2
     - estimate unit behind a clock gate, A summed at stage 1, no held
       change registers
     - 
     - 
     - 355.57 mW
     - 
   * - 3
     - 36dae21 (layout 2 with the gate's reset term)
     - 148,803
     - 66.43%
     - 355.42 mW (record run)
     - 0, +0.12 ns

Every layout routed with no router violation and no antenna violation.
Power is sign-off's power check alone (``--only power``) on each routed
layout.

Power. Layout 1 was 13.4 mW over the 360 mW goal. By instance, the 1,216
flops of the phase differences took 6.2 mW and the delay of A to stage 7
2.2 mW, nearly all of it clock pins of registers that load once a segment.
The estimate unit's registers now sit behind a gate of their own
(``u_estimate_gate``), which opens at a segment's middle and end and while
the sequencer runs, and the A part of each segment's sum is summed at stage
1 and held to stage 7. That took 17.8 mW off. The gate's enable first
lacked the core reset term that every power recovery gate has; the enable
checks (group G7) found it in the first reset cycles of every run, and
layout 3 has it.

Utilization. The estimate adds about 0.31 mm2 of standard cells (2,403
flops over 2.2), so the routed layout fills 66.43% of the core, outside the
final check's 62% +/- 1 point. The outline is fixed (the die area goal and
the chip's floorplan), so the miss stands in signoff/pending as
``final-utilization`` and the final check reports it there. Global routing
ends with no overflow; the tightest place is 109% of what detailed routing
can fill, on 0.1% of the die.

Layout 3's checksums::

    7454a9310847ef18a708c3101c6013929c859d2276265ec36be8cf0baa4d8537  6_final.def
    dd5e7bcb31c88474b569cfacaee5c4884c5a3d033ba13890e3b81b9a4a67b957  6_final.gds

Record run
==========

``signoff run signoff/ins.toml -j 6 --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
on layout 3, beside the kit's extra DRC rules on the same GDS, 53 minutes.
It renewed runs/signoff.csv::

    PASS  size         2 of 2 items passed, 39 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  power        5 of 5 items passed, 948 s
    PASS  slack        63 of 63 items passed, 984 s
    PASS  exceptions   3 of 3 items passed, 1960 s
    PASS  constrained  26 of 26 items passed, 1960 s
    PASS  routing      6 of 6 items passed, 3172 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (r25)
     - layout 3
   * - setup slack, worst mode and corner
     - +0.181 ns
     - +0.049 ns
   * - hold slack
     - +0.109 ns
     - +0.118 ns
   * - power at the peak workload
     - 348.42 mW
     - 355.42 mW
   * - cells after synthesis (sign-off's count)
     - 130,547
     - 148,784
   * - cell area
     - 2.468 mm2
     - 2.780 mm2
   * - wire length
     - 7.97 m
     - 8.87 m
   * - timed endpoints
     - 186,264
     - 210,790

The worst setup path is not in the new logic: it runs from
``u_stats.sweep`` to the statistics macro ``u_stats.u_bank3.u_mv`` at the
slow corner in ``func`` and ``bist`` (+0.0489 ns), the clear sweep's fan-out
to the macros that 2.2 met by +0.181. The limit (0 or better) is met; the
project's aim of +0.10 ns at the slow corner is not, on this layout.

Mutants
=======

The sign-off tool's mutant check on the RTL of 36dae21 (``--only
lock,design,bench,mutants``, 3 jobs, 1,058 s) passes: 26 of 30 caught over
all modules and 18 of 20 in control logic. The four survivors over all
modules are release 2.2's (two read register clock gates held open, the
saturation constant of ``REFUSED_COUNT`` and a collar's guard cycle). The
two in control logic are new to this draw:

* 90, the stage term of ``job_difference`` stuck at 0, drops the first
  phase difference after the count wraps at 2^16. No run of the sign-off
  bench took a tracker that far; ``offcentre`` now sends 36 symbols, and on
  a copy with the mutant it fails (expect record 67601, bin 17).
* 103, the tracker's ``busy`` stuck at 1, keeps the tracker's clock gate
  open and costs power only. The sign-off bench has no probe inside the
  design, so it cannot see it. The enable checks now hold the trackers'
  gates as group G8 (31 gates), and with the mutant in a copy of the RTL
  ``acquire`` fails there at 251 ns ("held open"); the project's probe of
  free trackers' gates in ``make bench`` catches it too.

Not run here
============

The whole sign-off, the kit's extra DRC rules, the edge clearances and the
Liberty comparison run on layout 3 in r29.
