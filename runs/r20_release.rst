=====================
r20: release 2.0 run
=====================

The release run of 2.0 started from a clean clone of commit 268abe6 with an
empty build folder, alone on the machine, at 20:15:44 and ended at
21:11:31 (UTC, 25 December 2026)::

    make signoff SIGNOFF_ARGS=--release    rc 0, 3,341 s
    make views-manifest                    rc 0
    make lef-compare                       rc 0

The flow rebuilt the layout from synthesis in about 6 minutes, and its
final DEF is byte for byte that of the trial in r19 that added the two
buffers (SHA-256 57a3871b...). The sign-off tool then ran every check under
the release bars, with the power goal, and compared the figures with the
record of r19 (runs/signoff.csv)::

    PASS  slack        60 of 60 items passed, 527 s
    PASS  power        5 of 5 items passed, 801 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  lvs          14 of 14 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2692 s
    PASS  rtl          7 of 7 items passed, 2729 s
    PASS  routing      6 of 6 items passed, 2790 s
    PASS  drc          3 of 3 items passed, 2880 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ins: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare in the clone, which has no lock
beside it; it passed in the working folder (r19) and passes in CI. The
project's own checks followed and passed: the floorplan check, the final
layout check (62.40% utilization, spares 1.87% with the farthest cell
141.5 um from a group, 0 empty sites, decap 91.7% of the filler), scan shift
through all 16 chains, the memory test on all 19 macros, the four-state
checks on the RTL and the netlist, and the clock tree report.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r16)
     - release 2.0 (this run)
   * - power at the peak workload (goal at most 360 mW)
     - 382.31 mW
     - 352.49 mW
   * - clock network, registers, logic, macros
     - 43.90, 106.75, 37.20, 194.46 mW
     - 33.20, 87.75, 37.08, 194.47 mW
   * - setup, slow corner
     - +0.113 ns
     - +0.218 ns
   * - hold, fast corner
     - +0.110 ns
     - +0.110 ns
   * - static drop, VDD and VSS
     - 0.555%, 0.622%
     - 0.543%, 0.561%
   * - clock slew at a register, clock latency
     - 102.7 ps, 3.24 ns
     - 97.7 ps, 3.79 ns
   * - cells after synthesis, placed cells
     - 129,330, 159,660
     - 129,426, 158,898
   * - mutants, lines, branches
     - 28 of 30, 18 of 20; 99.0%, 98.7%
     - 26 of 30, 18 of 20; 99.0%, 98.6%
   * - rtl check compare points on random cycles
     - 1,128 of 58,880
     - 1,103 of 58,749

At the typical workload (``make power-typical`` on this run's DEF and
netlist, trackers locked and no impulses, macros at their simulated
accesses) the layout draws 200.04 mW (clock network 34.39, registers 91.40,
logic 38.06, macros 36.19 mW), against 230.05 mW for release 1.1's layout.
This is the project's own figure and is not signed off.

With the kit's standard cell Liberty on sign-off's parasitics of this
layout (``make liberty-compare``, run on the identical DEF after r19), setup
is +0.069 ns and hold +0.103 ns; with the platform's copy +0.217 and +0.110.

Power by unit
=============

``make power-breakdown`` on this run's activity and extraction, against
r17 on release 1.1's (the simulated power; clock-tree buffers count in the
unit of most of their sinks, and synthesized logic without a unit name
stands apart):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1, r17 (mW)
     - release 2.0, this run (mW)
   * - u_fft
     - 84.57
     - 80.93
   * - u_stats
     - 30.01
     - 26.92
   * - u_canceller
     - 23.81
     - 22.91
   * - u_window
     - 10.42
     - 3.22
   * - u_symbuf
     - 8.56
     - 7.75
   * - u_alloc
     - 7.50
     - 1.14
   * - u_impulse
     - 6.88
     - 2.62
   * - spares
     - 3.50
     - 0.00
   * - u_output
     - 2.72
     - 2.67
   * - u_regs
     - 2.14
     - 2.22
   * - u_input
     - 1.72
     - 1.75
   * - other units
     - 0.88
     - 0.90
   * - logic without a unit name
     - 37.32
     - 37.21
   * - simulated in all
     - 220.02
     - 190.20

The window's prefix store, the allocator's lists and the threshold engine
lost most of their power to their gates, the FFT and the statistics lost
part of their clock tree to the buf_4 leaves and their read registers to
the read gates, and the spare flip-flops no longer draw any.

Memory and time
===============

The whole machine's used memory, sampled every 5 s, peaked at 41.9 GB of
47 at 20:54:58, 39 minutes in, while the sign-off tool's drop, LVS, macro,
routing and DRC checks ran side by side on 8 jobs, and stayed over 30 GB
for about 14 minutes. That is not well inside the machine: the release run
of 1.1 peaked at 44 GB. A run on fewer jobs would lower the peak at the
cost of time, but it was not tried here.

Views
=====

``make views-manifest`` wrote build/ins/views/MANIFEST.rst. The views:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ins.gds
     - 220,229,946
     - ``99ed5562a24a4d1f916eb5abe8c8b815098ecf513acec623c2c3f9f255a2eccb``
   * - ins.lef
     - 80,367
     - ``7de0054a2706e9ddb2f2dc3607070ccc40a23a011325b98db1ca79a77b57af48``
   * - ins.v
     - 27,626,088
     - ``f8fae9c2bb987a35954a4a5f209dde6c6b331bf3c46d7f3514ddbaca7e6e68d8``
   * - ins_pg.v
     - 37,831,319
     - ``e7e270bd52061cf1ad11075277d1b029cd3f75c0273263b5acc14d9e0df2954b``
   * - ins_slow.lib, ins_typ.lib, ins_fast.lib
     - 479,324, 491,966, 495,933
     - ``6f0ef282...``, ``83fca001...``, ``ec29e0ca...``
   * - ins_shift_slow.lib, ins_shift_typ.lib, ins_shift_fast.lib
     - 480,221, 491,779, 503,930
     - ``0d598598...``, ``8ac7dccd...``, ``4bd69f16...``
   * - ins_slow.spef, ins_typ.spef, ins_fast.spef
     - 247,001,682, 247,001,679, 247,001,682
     - ``508ce80f...``, ``ba3fe62d...``, ``18f895cb...``
   * - ins_func.sdc, ins_shift.sdc, ins_bist.sdc
     - 66,223, 51,376, 67,704
     - ``348e473e...``, ``7427a188...``, ``815bf81d...``

The merged GDS is the view ins.gds (SHA-256 99ed5562...). ``make
lef-compare`` passed: size, pins and obstructions equal release 1.1's, and
the antenna figures differ on 153 of the 157 pins that carry them. The
picture in the README (doc/img/ins_units_r20.png) comes from this run's
DEF; ``make picture`` failed in the run itself, because the picture script
knew neither the filler pass's new cell names nor the new buffers, and was
run again after the fix of scripts/unit_picture.py on the same DEF.

CI
==

``.ci/run`` on a clean clone of adb45b6 (the release commit with the r19
record), with an empty home folder and nothing else running, passed all 14
steps in 2,154 s, over the aim of 30 minutes. Step times in seconds, against
r16:

.. list-table::
   :header-rows: 1

   * - step
     - r16
     - this run
   * - signoff-ci (lock, design, bench, mutants, coverage)
     - 635
     - 663
   * - gate-enable-checks, gate-enable-mutants (new)
     - 
     - 23, 87
   * - place, eco
     - 49, 191
     - 44, 158
   * - early (beside the layout checks now)
     - 410
     - 400
   * - signoff-layout
     - 1,556
     - 1,950
   * - final-check, lef-compare (new), equiv-final, gate-checks-final
     - 11, -, 33, 11
     - 11, 5, 38, 12
   * - total, wall clock
     - 2,102
     - 2,154

The layout chain is place, eco and signoff-layout end to end (2,152 s),
so the sign-off tool's layout checks set CI's time; their router check runs
its tiles one after another. Starting them without waiting for ``early``
took away the 240 s of waiting, and the checks themselves took 394 s
longer beside it. Nothing in the project's own steps would bring CI within
30 minutes while the router check takes over 25 minutes.

Not run or not checked
======================

* The kit's extra DRC rules (``make drc-extra``, about 2.5 hours).
* ``make exceptions-report``, which fails on this layout's predecessor in
  r19 (scan-mode removal at the reset synchronizers' first stages); the
  buffers added since are on a memory-test path and do not touch those
  paths, but the report was not run again here.
