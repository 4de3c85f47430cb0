==================================================
r26: the depth case on every data set, a model study
==================================================

The design specification's depth case asks at least 26 dB on every data
set ("Canceller", Depth). Release 2.2 falls short on a few. This study,
in the reference model only, asks whether another trim rule meets it, and
what a rule that meets it needs. No RTL changed: release 2.2 (commit
0041d6d) stays the released design.

``make depth-study DEPTH_STUDY_PROCESSES=12`` ran model/depth_study.py at
commit b3d4fb6, about 10 minutes on 12 processes. The model's trim decision is a method of the canceller there, which the
study replaces rule by rule; the bench cases regenerate equal with it
(``make vectors-check``), and the study checks that its case gives the
model's self-test figure on data set 400 before it starts.

The case is the specification's, built as the model's self-test builds it:
carrier 2965 at bin 600.5, QPSK data on every bin at 3000 rms per part,
1024 samples in 1300 cycles, ``MU`` 10, ``TRIM_STEP`` 1024,
``TRIM_INTERVAL`` 2, ``PERS_LIMIT`` 1, the tracker started by the allocator
in frame 5, the depth over frames 10 to 14. Two groups of data sets:

* tuning: sets 100 to 999 without a prefix and 100 to 299 with 192
  samples, the ones that the project's earlier runs and ``make depth-sets``
  used, and on which the schedules below were chosen;
* fresh: sets 1000 to 1899 without a prefix and 300 to 499 with 192.
  ``hold-a``, ``hold-b`` and ``hold-c`` were fixed before their figures on
  this group were read. The frame-sum rules were not: their first sums,
  their tracking stage and its window of sixteen sums (against twelve)
  were settled after figures on both groups had been read, so this group
  is not held out for them.

Rules
=====

``spec`` is release 2.2's trim. ``hold-a``, ``hold-b`` and ``hold-c`` are
the best of several hundred schedules of the same kind, run outside the
repository on five sets and on the 61 and 91 lowest sets of the tuning
group under earlier rules, each with a step that halves twice, a kick per step size, and a window of 128 trim points whose
trims, when they keep one direction (a sum of 48 or more in size), put a
halved step back to the larger one. ``frame-sums``, ``frame-sums+``,
``frame-track`` and ``frame-track-int`` estimate the frequency a different
way (below). ``exact`` and ``estimate`` are references that no trim rule
can be: the carrier's word set at sample 8192 of the tracker (the start of
frame 9 without a prefix), and the word set at the end of frame 9 from the
phase slope of frames 5 to 9 of the input turned down by bin 600.5, which
knows where the carrier is. model/depth_study.py describes each.

Depth over frames 10 to 14, dB::

    rule             group    sets   least     1%  median  below 26 dB
    spec             tuning   1100   24.79  27.10   30.96  4
    spec             fresh    1100   25.67  26.95   31.07  1
    hold-a           tuning   1100   25.88  26.74   30.63  1
    hold-a           fresh    1100   25.86  26.70   30.58  1
    hold-b           tuning   1100   25.87  26.66   30.60  1
    hold-b           fresh    1100   25.12  26.68   30.62  2
    hold-c           tuning   1100   24.56  26.97   30.67  2
    hold-c           fresh    1100   24.96  26.89   30.73  3
    frame-sums       tuning   1100   26.03  27.96   32.59  0
    frame-sums       fresh    1100   25.97  28.35   32.63  1
    frame-sums+      tuning   1100   26.68  28.09   32.24  0
    frame-sums+      fresh    1100   26.14  28.47   32.29  0
    frame-track      tuning   1100   27.05  27.86   31.89  0
    frame-track      fresh    1100   26.74  27.86   31.95  0
    frame-track-int  tuning   1100   27.05  27.81   31.89  0
    frame-track-int  fresh    1100   26.69  27.85   31.94  0
    exact            tuning   1100   27.63  28.53   32.67  0
    exact            fresh    1100   27.47  29.06   32.72  0
    estimate         tuning   1100   26.22  27.54   32.39  0
    estimate         fresh    1100   25.65  27.81   32.37  1

The least sets: ``spec`` 400 (24.79), 314 (25.29) and 880 (25.48) in the
tuning group (and 263, 25.70, the fourth, r24), 1461 (25.67) in the fresh
one;
``frame-track`` 903 (27.05) and 1831 (26.74).

No schedule of the sign trim that was run meets the case. ``hold-a`` and
``hold-b`` lift the tuning group's least set, but on the fresh group they
do no better than 2.2's own schedule, which leaves 1 of 1100 short there. Every one of
them misses a few sets in a thousand, and lowers the median by 0.3 to 0.5
dB.

Why the sign trim falls short
=============================

The floor. With the carrier's exact word from frame 9 on, the amplitude
loop alone leaves the least set at 27.5 dB. The trim has that much room.

The word's error. The word set 3 and 6 steps of 1024 from the carrier's at
frame 9 (sets 100 to 299 without a prefix)::

    offset   least    1%  median  below 26 dB
    -6       25.95  26.79  30.83   1
    -3       27.09  27.73  32.19   0
     0       27.63  28.51  32.50   0
    +3       27.19  28.63  32.22   0
    +6       26.51  27.12  30.95   0

Held 6 steps below, one set of these 200 falls short by 0.05 dB; held 3
steps off, none does. So on the hardest sets the word has to stay within a
few steps of the carrier's through frames 10 to 14.

The detector. ``cross`` turns with the amplitude, and the amplitude also
carries the data of the two bins beside the carrier, which hold still
through a symbol and lie half a bin from it. In data set 400, with the
word held N steps from the carrier's from the tracker's start and no
trim, the mean sign of ``cross`` over each frame from frame 5, and the
depth (``make depth-study`` detector part)::

     N   depth | frames 10 to 14          | mean sign of cross, frames 5 to 13
    -16  22.1 | 23.6 21.6 20.5 22.7 22.9 | +0.10 +0.09 +0.06 +0.03 +0.08 -0.02 +0.01 +0.09 +0.12
     -8  25.1 | 26.9 24.3 23.0 26.0 26.3 | +0.10 +0.01 +0.03 -0.01 +0.04 -0.05 -0.05 +0.03 +0.11
     +0  29.1 | 30.8 28.0 26.4 30.9 31.8 | +0.06 +0.00 -0.02 +0.00 -0.01 -0.06 -0.10 -0.01 +0.06
     +8  32.6 | 30.9 31.5 31.1 35.5 37.6 | +0.06 -0.00 -0.05 -0.10 -0.02 -0.10 -0.12 -0.07 +0.03
    +16  29.8 | 27.1 29.9 33.5 30.4 30.6 | +0.05 -0.03 -0.09 -0.08 -0.03 -0.16 -0.17 -0.10 -0.02

In frames 10 and 11 the sign balances near 12 to 16 steps below the
carrier's word, while the depth of those frames is best near 4 and 8
steps above it. A sign trim that answers within about a frame follows that
balance point, which moves from frame to frame with the data. This rests
on one data set and a grid of 4 steps, and a frame's mean sign has a
standard error of about 0.05 to 0.07. The trim
also needs most of frames 5 to 8 to pull the word in from the bin centre,
half a bin (1024 steps) away, at ``TRIM_STEP`` 1024, so it has no frames
left to average over before frame 10. 2.2's tracker on data set 400 sat 1
to 18 steps below the carrier's word through frames 10 to 12 (a trace
outside the repository).

What a rule that meets it needs
===============================

``frame-sums`` does not use the amplitude's rotation. Each tracker sums its
input turned down by its own NCO, ``x c* = e c* / 2^15 + A``, over each 512
valid samples from its start. That sum does not lag, as the amplitude does,
and the bins beside the carrier add to it only as noise. The turn between
the sums of samples 0 to 1023 and 1024 to 2047 sets the word at sample
2048 (17 and 60 steps from the carrier's in sets 400 and 1740); at sample
10240 the slope of the phases of all twenty sums, corrected for the first
change, sets it again, with a kick of 2048 times the second change (the
amplitude loop's lag). ``frame-sums+`` then trims by the sign rule with a
step of ``TRIM_STEP >> 4`` and a kick of 2048 times the step.
``frame-track`` instead keeps going: every 1024 samples the slope of the
last sixteen sums, corrected for every change made, asks for a change, and
half of it is made, with a kick of 2048 times it.

``frame-track`` meets the case on all 2,200 sets, the least at 26.74 dB
and 1% of the sets below 27.9 dB, with a median of 31.9 dB, 0.9 dB above
2.2's. The reference ``estimate``, which sets the word once from frames 5
to 9 and then holds it, misses one fresh set (25.65 dB); it also differs
from ``frame-track`` in taking one sum a frame, whole steps and no kick.

Cases beside the specification's, data sets 100 to 147 without a prefix,
least / median, dB::

    rule             3 dB weaker  6 dB weaker  drifting 0.1 bin  bin 600.25   TRIM_INTERVAL 1  TRIM_INTERVAL 3
    spec             18.8 / 22.8  10.1 / 12.3  20.4 / 22.3       28.0 / 30.8  25.3 / 28.9      23.6 / 26.5
    hold-a           23.6 / 27.2  13.5 / 18.0  21.5 / 23.6       24.6 / 29.1  24.9 / 28.7      22.1 / 25.3
    hold-b           23.4 / 27.5  15.1 / 18.5  21.2 / 24.0       25.7 / 29.6  24.9 / 29.1      22.3 / 25.1
    hold-c           20.6 / 25.2  11.2 / 22.9  20.5 / 23.2       28.2 / 30.3  27.1 / 29.9      23.7 / 26.5
    frame-sums       24.9 / 29.3  22.0 / 26.4  13.6 / 14.4       27.9 / 32.0  27.8 / 32.3      27.8 / 32.3
    frame-sums+      24.8 / 29.3  21.9 / 26.2  16.1 / 16.9       28.9 / 31.7  27.7 / 31.8      27.7 / 31.9
    frame-track      24.8 / 28.8  21.8 / 25.8  20.3 / 21.8       27.9 / 31.7  27.7 / 32.0      27.7 / 32.0
    frame-track-int  24.8 / 28.8  21.8 / 25.8  20.3 / 21.8       27.9 / 31.7  27.6 / 32.0      27.6 / 32.0

``frame-track`` cancels weaker carriers far better than 2.2 (25.8 dB in
place of 12.3 for one 6 dB weaker), other trim intervals better, and a
carrier at bin 600.25 and a drifting carrier about as well (27.9 in place
of 28.0 and 20.3 in place of 20.4 at the least). The two frame-sum rules
without tracking follow a drift far worse. ``TRIM_STEP`` and
``TRIM_INTERVAL`` do not enter ``frame-sums``, ``frame-track`` or
``frame-track-int`` (on set 400, ``TRIM_STEP`` 0, 1024 and 4096 give the
same depth); a rule for the block would still need ``TRIM_STEP`` = 0 to
turn the trim off.

``frame-track-int`` is the same rule in integers, as hardware would hold
it: sums of ``(e c* >>> 15) + A``, each sum's angle rounded to 16 bits of a
turn, phases in the NCO's 32-bit units corrected by the NCO's own phase
against a word held at the bin centre (no record of the changes), and each
slope as a sum with fixed weights over one division by a constant. It
gives the floating-point rule's figures to within 0.05 dB on the least
sets. Its angle is still a rounded ``atan2``, not a stated CORDIC, and its
sums and slope sums are not bounded in width (the stored phases reach
about 34 bits on set 1740).

What the RTL would need, per tracker, off the 9-cycle loop: ``e c*`` is
already formed at stage 6 and ``A`` at stage 0, so a six-stage delay of
``A``, a segment sum and two half sums of about 27 bits each, an angle
once every 512 samples (a CORDIC of about 16 steps run over 16 cycles
would do), a store of twenty corrected phases of up to about 34 bits (less
if they are kept against the first), the NCO's phase against a word held
at the bin centre, a slope over twenty and then sixteen points with fixed
weights and one constant divider, and the word change and kick into the
existing ``freq`` and ``kick`` registers. That is an estimate from the
study's arithmetic, not a synthesis.

Not done
========

* No rule above is in the RTL, the specification or the model's own path.
  ``frame-track-int`` is in integers, but its angle unit is not stated bit
  for bit, its sums are not bounded, and its hardware has been neither
  synthesized nor timed.
* The study runs the specification's case and the six cases above only;
  multiple carriers, carriers that start or stop, retirement during the
  estimates, and other ``MU`` settings (the kick of 2048 times the change
  is the amplitude loop's lag at ``MU`` 10 only) were not run.
* ``make depth-sets`` still fails on data set 263 (2.2's trim); its row
  stays in signoff/pending.
