============================================================
r24: four RTL faults of release 2.1 mended, and the new trim
============================================================

Simulation of release 2.1's RTL at its ports showed four faults: a read
answered accepted with data 0 when ``rst_n`` fell during it (and a memory
test status that could read as passed for the same reason),
``STATUS.accepting`` at 1 during a framing fill, one trim with a stale
``P`` after ``TRIM_INTERVAL`` was written to 0, and a canceller short of
the specification's depth. Each fault has a test that fails on release
2.1's RTL (commit 27f3afd) and passes on the mended RTL. The bench runs
were made with ``make bench-RUN``, once with ``BENCH_RTL_DIR`` on a copy of
2.1's RTL, the model figures with ``make depth-sets`` and a copy of 2.1's
model.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - on release 2.1's RTL
     - on the mended RTL
   * - ``reset_read``: ID and ``TRIM_INTERVAL`` read with ``rst_n`` low
       for three ``ring_clk`` cycles, 8 to 32 ``clk`` cycles after the
       header, random phase, 150 reads
     - 63 reads accepted with 0x0000
     - 102 accepted with the right value, 48 not accepted
   * - ``reset_mbist``: MBIST_STATUS captured around ``rst_n`` after a test
       with four faulty macros, 21 captures
     - 5 read done with every fail bit 0
     - every capture with done shows the fail bits found
   * - ``fill_status``: STATUS read over the ring during a fill of 1948
       cycles with a sample every cycle
     - 37 of 37 reads give 0x0001
     - 0x0000 inside the fill, 0x0001 after it
   * - ``trim_write``: ``TRIM_INTERVAL`` written to 0 and back 240 times
       while a tracker trims, checked by a probe of the trim rule
     - 18 wrong trims (18 to 20 over seeds 1 to 5)
     - none in 18,218 moves of ``f``
   * - ``depth``, ``offcentre``, ``acquire``: model-driven, bins equal to
       the new model's
     - bins differ
     - pass

Two lines from 2.1::

    BENCH FAIL: read of 00 with rst_n asserted 16 clk cycles after its header: accepted with 0000, expected 1c5a
    BENCH FAIL: MBIST_STATUS 080000 captured around rst_n (lead 2): done with fail bits 00000, the test found 40421

The read fault depends only on where the reset falls against the
``ring_clk`` edges: assertions 16 to 25 ``clk`` cycles after the header
come back accepted with 0, earlier ones are refused, later ones are right.

Cause and fix
=============

Read data. ``ins_regs`` cleared ``reg_rdata`` with ``reg_ack``. The node's
acknowledge and core-reset synchronizers have the same depth, so an
acknowledge caught before the reset reached ``ack_high`` at the edge where
``core_up`` still read 1, and the node took the cleared data. The read data
now has no reset and loads only in the access cycle.

Fail bits. The collars cleared them on ``rst_n`` while the TAP's done
synchronizer still showed done. They now have no reset, and a test start
clears them. ``STATUS.bist_failed`` takes them only after a test's clear has
landed since the last core reset, so the register reads as before. The
ring payload already had no reset; done, running and refused are
qualifiers synchronized bit by bit, so no other crossing carries held data
that a reset of its sender clears.

Fill. ``accepting`` now also needs no early start and at most one fill
cycle left.

Stale ``P``. The stage-0 cross product now takes the stage-1 amplitude
whenever that sample is at a trim point, tested on flops alone.

Depth. The sign of ``cross`` is mostly noise while the bin holds data, and
with a fixed step the frequency word wandered about the carrier's by up to
80 steps, which at ``MU`` 10 the amplitude loop's lag turns into 22 to 30
dB. Step halving alone rang after pull-in on every schedule tried, because
``cross`` answers only after the accumulator's lag; a phase kick with each
trim damps it. The trim now steps by ``TRIM_STEP`` for 1536 trim points,
then by a half for 512 and a quarter after, and kicks the phase by 1024
times the step. Counting trim points, not frames, keeps the pull-in range
at any interval.

Depth figures
=============

The specification's case in the reference model (carrier 2965 at bin
600.5, QPSK on every bin at 3000 rms per part, 1024 samples in 1300
cycles, tracker started by the allocator in frame 5, depth over frames 10
to 14), ``make depth-sets``, data sets 100 to 299:

.. list-table::
   :header-rows: 1

   * - prefix
     - release 2.1 (min / median / max, sets below 26 dB)
     - now
   * - 0
     - 21.1 / 26.7 / 31.2 dB, 76 of 200
     - 25.7 / 30.9 / 34.8 dB, 1 of 200
   * - 192
     - 20.9 / 27.6 / 34.0 dB, 48 of 200
     - 27.3 / 31.3 / 35.3 dB, 0 of 200

Data set 263 without a prefix reaches 25.7 dB, short of 26 by 0.3 dB; it is
listed in signoff/pending. Over data sets 100 to 999 without a prefix
(``python3 model/depth_sets.py --sets 900 --prefixes 0``) four fall short:
263 (25.70 dB), 314 (25.29), 400 (24.79) and 880 (25.48); the median is
30.9 dB. The tail comes from sets whose trim has not quite settled by frame
10. In a review check outside the repository, prefixes 64, 400 and 640 gave
no set below 26 dB over sets 100 to 299, and bins 599 and 602 kept their
data to within 0.16 and 0.20 dB over 48 sets. The model's self-test runs ten sets with
prefixes 0, 192, 64 and 640, all above 26 dB, two of which fail on 2.1's
model. The bench case ``depth`` (data set 505, no prefix) gives 36.1 dB in
the model and holds the RTL to the model's bins.

Cases outside the specification's, 24 data sets each without a prefix, from
a harness outside the repository that drives the model the same way (min /
median, in dB):

.. list-table::
   :header-rows: 1

   * - case
     - release 2.1
     - now
   * - carrier at bin 600.25
     - 23.2 / 28.3
     - 27.0 / 31.6
   * - ``TRIM_INTERVAL`` 1
     - 21.6 / 26.7
     - 25.7 / 28.9
   * - ``TRIM_INTERVAL`` 3
     - 19.6 / 22.3
     - 23.6 / 26.0
   * - carrier 3 dB weaker than the case's
     - 20.0 / 22.8
     - 18.9 / 22.2
   * - carrier 6 dB weaker
     - 19.1 / 22.3
     - 10.4 / 11.4
   * - carrier drifting 0.1 bin over 14 frames
     - 21.9 / 26.4
     - 20.0 / 22.5

Weaker carriers and fast drift do worse than before: the full step lasts
1536 trim points, and a carrier whose ``cross`` is noisier has not been
pulled in by then, so the smaller steps finish the pull-in slowly. The kick
of 1024 times the step was chosen for the case; in a trial with the step
halved at frame starts instead, 724 and 1448 lost about 3 dB at the
minimum.

Review
======

A review of the change, by simulation of the units and the model outside
the repository, found the trim forwarding sound (146,145 trims with
``TRIM_INTERVAL`` changing in almost every cycle, starts, clears and
retirements, against 2,792 faults on 2.1's tracker) and the step and kick
equal to the specification in 245,402 trims, with ``TRIM_STEP`` up to
0xFFFF. It found two faults in the first version of the mends, both mended
before the layout:

* With a fill of one cycle (an early start as the last window sample),
  ``STATUS.accepting`` read 0 for one cycle while the block accepted.
  ``accepting`` now follows the fill counter's next value.
* For the three cycles after an accepted start, ``STATUS.bist_failed``
  still showed the previous test's result. An accepted start now clears
  the qualifier of the fail bits.

Neither has a bench run of its own. The review also found the depth tail
and the weaker carriers above.

Not run here
============

The trim probe runs in the project's simulator only, and checks the
direction of each trim, not the size of the step. The sign-off tool's
bench takes at most twelve runs, so the five new ones run in ``make
bench`` and in CI's gate enable checks, not in its mutants or coverage.
