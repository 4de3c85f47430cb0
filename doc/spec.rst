=====================================
Coelacanth-INS design specification
=====================================

Coelacanth-INS cleans one DOCSIS 3.1 OFDMA upstream channel (102.4 Msps,
2048-point FFT, 50 kHz subcarriers) before the demapper sees it. It cancels
narrowband ingress in the time domain with adaptive trackers, takes a windowed
2048-point FFT, keeps running statistics for every bin, flags burst-hit symbols
and erased bins, and hands the bins to the demapper in natural order. The block
runs on a 130 MHz core clock, so a full-rate channel fills about 79% of the
cycles. It is one flat level on IHP SG13G2 with 19 SRAM macros.

This page is the plan of record. The ports and registers, and the outcome
wherever two requests meet on one resource, are in the interface
specification (doc/interface.rst). The reference model in model/ follows this
page bit for bit.

Names and conventions
=====================

* Top module ``ins``, module prefix ``ins_``, package ``ins_pkg``.
* ``TRACKERS`` in ``ins_pkg`` sets the number of trackers (2 to 8).
* Arithmetic is two's complement. ``a >>> n`` is an arithmetic right shift
  (rounds toward minus infinity). ``sat16(x)`` clamps to [-32768, 32767],
  ``sat32`` to [-2^31, 2^31-1]. ``rnd15(x)`` is ``(x + 2^14) >>> 15``.
* A *cycle* is one period of ``clk``. A *tick* is a cycle in which the window
  hands a sample to the FFT. The FFT and the symbol buffer advance on ticks
  only.
* A *frame* is the 2048 window samples of one accepted symbol, or 2048 fill or
  flush samples. Frames are numbered by a 16-bit counter that counts accepted
  frame starts after each core reset. Frame numbers are compared modulo 2^16
  (``a`` is at or after ``b`` when ``(a - b) mod 2^16 < 2^15``).

Data path
=========

Samples pass through the input stage, the canceller, the receive window, the
FFT, the impulse test and symbol buffer, the statistics engines and the
output stage, in that order. The tracker allocator closes the loop from the
statistics back to the canceller.

Input stage and framing (``ins_input``)
---------------------------------------

A sample is taken in every cycle in which ``in_valid`` is high and the block is
*accepting* or in a framing fill. The block is accepting when the core is out
of reset, the clear sweep has ended, ``CTRL.enable`` is 1, and no fill or
flush is running.
``STATUS.accepting`` shows this state, so it reads 0 during a framing fill.
After an enable or a reset, the block discards samples until one arrives with
``in_sym_start`` high; that sample is the first one taken. The canceller sees
the discarded samples as cycles with no valid sample. ``in_sym_start`` with
``in_valid`` low is ignored.

``in_sym_start`` marks the first sample of a cyclic prefix. At each accepted
frame start the input stage copies ``CP_LEN``, ``TAPER`` and ``FFT_SCALE``
into its working set, so a register write in mid-symbol takes effect at the
next frame. The frame then has ``cp`` prefix samples followed by 2048 window
samples. The effective taper length ``T`` is the ``TAPER`` setting (0, 8, 16
or 32) when it is no larger than ``cp``, and 0 otherwise.

A frame is *open* from its start until its last window sample. Samples taken
while no frame is open, and symbol starts after a complete frame, behave as
follows:

* A symbol start while no frame is open starts the next frame.
* Samples between the end of a frame and the next symbol start are passed to
  the canceller but belong to no frame.
* A symbol start while a frame is open is a framing error. ``FRAME_ERRORS``
  counts it. The open frame is finished with fill samples (value 0) in place
  of its missing window samples, and the frame is marked *erased*, so every
  bin of it leaves with ``out_erasure`` = 1. The fill runs at one sample per
  cycle and lasts exactly ``R`` cycles, where ``R`` is the number of missing
  window samples (2048 when the frame was still in its prefix). The
  early start and every sample that arrives in the ``R`` cycles from it on
  (starting with the early start itself) are passed to the canceller as
  plain samples but belong to no frame; the first frame start taken
  afterwards is the first symbol start after those ``R`` cycles. A symbol
  start inside the ``R`` cycles is ignored and is not counted as a framing
  error.

Every taken sample, in frame or not, goes to the canceller, so the trackers
keep learning from all of the stream. Only frame starts start or stop
trackers.

When ``CTRL.enable`` falls, the input stage stops taking samples in the cycle
it sees the new value. An open frame is finished with fill samples and marked
erased, as above (not counted as a framing error). The window then runs the
flush.

Canceller (``ins_canceller``, ``TRACKERS`` x ``ins_tracker``)
-------------------------------------------------------------

Each tracker ``k`` holds an active bit, a 32-bit NCO phase ``phi``, a 32-bit
frequency word ``f``, a complex 32-bit amplitude accumulator ``a`` (I and Q
parts), a miss counter, and the state of its frequency estimate. Let cycle ``t`` be the
cycle in which a sample ``x(t)`` enters the canceller with valid bit ``v(t)``.
Quantities below are per cycle; a cycle with ``v(t)`` = 0 still advances the
loop with no update.

NCO
  ``phi(t+1) = phi(t) + f(t) + k(t)`` when ``v(t)``, else ``phi(t) + k(t)``
  (modulo 2^32), where ``k(t)`` is the phase kick of a frequency change
  that lands in cycle ``t`` and 0 in every other cycle.
  ``c(t) = cos + j sin`` from the sine table below at index
  ``p = phi(t)[31:22]``; cosine is the sine at index ``(p + 256) mod 1024``.

Sine table
  ``S[i] = round(32767 sin(pi i / 512))`` for ``i`` = 0 to 256 (round half
  away from zero). For ``p = 256 q + m``: quadrant 0 gives ``S[m]``, 1 gives
  ``S[256-m]``, 2 gives ``-S[m]``, 3 gives ``-S[256-m]``.

Rebuild
  ``A = a(t) >>> 16`` (16 bits each part).
  ``r_I = rnd15(A_I c_I - A_Q c_Q)``, ``r_Q = rnd15(A_I c_Q + A_Q c_I)``.
  An inactive tracker contributes 0.

Sum and subtract
  ``e(t) = sat16(x(t) - sum_k r_k(t))`` for I and Q. ``e(t)`` is the residual
  that goes on to the window, in the same order as the input.

Error product
  ``g_I = e_I c_I + e_Q c_Q``, ``g_Q = e_Q c_I - e_I c_Q`` (33 bits).

Accumulate (delayed LMS, loop delay 9 cycles)
  ``a(t+9) = sat32(a(t+8) + (g(t) >>> MU))`` for each part when ``v(t)`` is 1
  and the tracker was active at ``t``, with ``MU`` as the register holds it
  in cycle ``t + 8``; otherwise ``a(t+9) = a(t+8)``.

  So the amplitude used for the sample at ``t`` includes the updates of every
  valid sample up to ``t - 9``. In hardware the loop is: rebuild 2 cycles,
  gather and sum 2, subtract 1, broadcast 1, error product 2, accumulate 1.

Frequency estimate
  The frequency word starts at the bin centre ``f0 = bin * 2^21`` and is
  then set from the tracker's own estimate of the carrier's frequency. The
  estimate looks at the input turned down by the tracker's NCO, ``x c*``,
  which it forms for each valid sample as ``u = (g >>> 15) + A`` (I and Q
  parts, 18 bits each), from the sample's error product ``g`` and the
  amplitude ``A`` of its rebuild. Unlike ``A``, ``u`` does not lag the
  carrier, and its phase turns at the carrier's offset from ``f``.

  Each active tracker counts its valid samples from its start, the start
  sample being sample 0. Samples ``512 s`` to ``512 s + 511`` form segment
  ``s``, and ``S(s)`` is the sum of their ``u`` (27 bits each part). At the
  segment's middle sample ``512 s + 256`` the tracker takes
  ``D(s) = phi - f0 n`` (modulo 2^32), the phase of the NCO used for that
  sample ``n`` less the bin centre's. At the end of the segment its phase is
  ``P(s) = angle(S(s)) * 2^16 + D(s)`` (modulo 2^32), and from segment 1 on
  the tracker keeps the difference ``d(s) = P(s) - P(s-1)`` as a signed
  32-bit number, the last 19 of them.

  ``angle(x, y)`` is the angle of a sum in units of 2^-16 turn (0 to 65535),
  by CORDIC. Start with ``z = 0``, or with ``x = -x``, ``y = -y`` and
  ``z = 2^19`` when ``x < 0``. Then for ``i`` = 0 to 17, when ``y >= 0`` set
  ``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + T[i]``, and
  otherwise ``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - T[i]``,
  each from the values before the step. ``T[i] = round(2^20 atan(2^-i) /
  2 pi)`` (131072, 77376, 40884, ... 3, 1). The angle is
  ``((z + 8) >>> 4)`` modulo 2^16. For a sum of magnitude 2^16 or more it
  is within one unit of the exact angle.

  The frequency word changes three ways, each at the valid sample that
  makes the count a given number:

  * At count 2112, ``f = f + 64 h``, where ``h`` is the angle from
    ``H0 = S(0) + S(1)`` to ``H1 = S(2) + S(3)`` (``angle(H1) -
    angle(H0)`` as a signed 16-bit number). There is no kick.
  * At count 10304, ``f = f + c`` with ``c = O - (f - f0)`` (signed 32
    bits), where ``O`` is the offset from the bin centre that the phases of
    segments 0 to 19 give. The phase is kicked by ``k = c * 2^(MU+1)``.
  * Every 1024 samples after that (at each count ``64 + 1024 j``, on
    through the count's wrap at 2^16), the same with ``c = (O - (f - f0))
    >>> 1``, ``O`` now from the last sixteen segments, those up to and
    including the odd segment that ended 64 samples earlier.

  ``O`` is the least-squares slope of the segments' phases, in NCO units per
  sample, with fixed weights: ``O = (sum_k w_k d_k + 2^29) >>> 30`` over
  the differences of those segments, oldest first. For twenty segments
  (19 differences) ``w_k = round(2^30 k (20 - k) / (512 * 1330))``, and for
  sixteen (15 differences) ``w_k = round(2^30 k (16 - k) / (512 * 680))``,
  ``k`` = 1 up. A change lands in cycle ``t + 4``, where ``t`` is the cycle
  of the sample that makes the count: the new ``f`` is first used for the
  phase step of that cycle, and ``k`` is added to the phase in it whether or
  not it holds a valid sample. ``MU`` and ``TRIM_STEP`` are the values the
  registers hold in cycle ``t + 2``. With ``TRIM_STEP`` = 0 no change is made (the sums and ``O`` are
  still formed); any other value of ``TRIM_STEP`` turns the changes on.
  ``TRIM_INTERVAL`` does not enter.

  The first change moves ``f`` to within a few hundredths of a bin of the
  carrier's frequency in the first 2112 samples, the second sets it from
  twenty segments, and the ones after follow a carrier that drifts, halving
  the rest of the error each time. The amplitude loop follows with a time
  constant of ``2^(MU+1)`` samples, so its phase lags a carrier that turns
  against the NCO by that many samples of turn. The kick moves the NCO's
  phase by the change in that lag, so that the loop need not pull it in. In the reference model a carrier
  3 dB weaker than the depth case's is cancelled by about 28 dB in the
  case's frames and one 6 dB weaker by about 25 dB, and a carrier that
  drifts by 0.1 bin over the fourteen frames by about 22 dB (medians over
  48 data sets, run r28). The estimate sits outside the 9-cycle loop. In
  hardware each segment's angles, phase and slope are worked out in at most
  60 cycles after its last sample, so that they are ready 64 samples later.

Start and retire
  Trackers change only in the cycle of a frame start (the symbol start
  sample, ``v(t)`` = 1). For each tracker that is active before that cycle,
  ``L = |A_I| + |A_Q|`` is taken from ``a(t)``. If ``L < LOCK_THR`` the miss
  counter counts up, saturating at 15, otherwise it clears. When the updated
  count is at least ``RETIRE_SYMS`` (``RETIRE_SYMS`` = 0 never retires) the
  tracker retires: it is inactive from the sample at ``t`` on and contributes
  nothing to ``e(t)``.

  A tracker granted by the allocator starts at the next frame start: from the
  sample at ``t`` it is active with ``phi = 0``, ``f = bin * 2^21`` (modulo
  2^32), ``a = 0``, miss counter 0 and the estimate's count, sums and
  changes cleared. Updates still in
  flight from samples before ``t`` are discarded. A tracker that retires and
  one that starts in the same cycle are always different trackers.

Depth
  Take a carrier 25 kHz off a bin centre (at bin 600.5, say) whose power is
  1000 times the mean power that the data puts in one bin, with data on
  every bin and any prefix length, on a stream in which 79% of the cycles
  hold a sample, with ``MU`` = 10, ``TRIM_STEP`` = 1024, ``TRIM_INTERVAL``
  = 2 and ``PERS_LIMIT`` = 1. The block must cancel such a carrier by at
  least 26 dB within nine frames. The depth is the power of the carrier over
  that of its remainder in ``e``, averaged over the tenth to the fourteenth
  frame that hold the carrier. Its tracker starts in the fifth frame, so the
  frequency estimate has five frames to settle. In the reference model the
  median depth is about 31.6 dB with QPSK data at 3000 rms per part, the
  least over 2,200 data sets 26.2 dB, and the bins on either side of the
  two that hold the carrier (599 and 602) lose 0.15 and 0.17 dB of their data
  at the median (run r28).

Receive window (``ins_window``)
-------------------------------

The last ``T`` prefix samples of a frame are kept in a 32-word register
store. The first ``2048 - T`` window samples pass unchanged. Window sample
``2048 - T + m`` (``m`` = 0 to ``T-1``) leaves as::

    y' = rnd15(Wf[m] * y + Wr[m] * p[m])

where ``p[m]`` is prefix sample ``cp - T + m``, ``Wr[m] = round(32768 * (1 -
cos(pi (m + 0.5) / T)) / 2)`` and ``Wf[m] = 32768 - Wr[m]``. The weights sum
to 32768, so a clean cyclic symbol (``p[m]`` equal to ``y``) passes exactly.
Fill samples are 0 and take no taper.

Each frame reaches the FFT as exactly 2048 ticks. The window also carries the
frame's descriptor: frame number, *erased* (finished early), *flush*, and
*real* (1 for a frame of taken samples, 0 otherwise).

An erased frame is a real frame. Every bin of it leaves with
``out_erasure`` = 1 and with the ingress flags of the trackers active at its
start, and its clamps count in ``FFT_SAT``. It leaves the floor,
``HIT_COUNT`` and the statistics unchanged and raises no requests.

Flush
  After a disable, once any fill has ended, the window sends three flush
  frames (6144 ticks, one per cycle, value 0, *flush* set). They push every
  accepted frame through the FFT, the symbol buffer and the statistics. Flush
  frames never update the floor, the statistics or the allocator, and never
  reach ``out_valid``. ``STATUS.idle`` rises when the flush ends.

FFT (``ins_fft``)
-----------------

A 2048-point radix-2^2 single-path delay feedback FFT with 11 stages. Words
are 16-bit I and Q. Stage ``s`` (0 to 10) works on the stream position ``n``
(0 to 2047) within the frame, as it arrives from the stage before.

* Stage pairs ``k`` = 0 to 4 use ``L = 2048 / 4^k`` (2048, 512, 128, 32, 8).
  Stage ``2k`` is a BF2I butterfly on elements ``L/2`` apart within each
  block of ``L``: the first half of the block gets ``a + b``, the second half
  ``a - b``.
* Stage ``2k+1`` is a BF2II butterfly on elements ``L/4`` apart within each
  half block. Before the butterfly, the element in the last quarter of the
  block (positions ``3L/4`` to ``L-1``) is multiplied by ``-j``
  (``(I, Q)`` becomes ``(Q, -I)``). The rotation is kept at full width and
  is not clamped, so an I of -32768 gives a Q of +32768, and only the
  butterfly result is clamped.
* After stage ``2k+1`` each element at position
  ``n = k1 L/2 + k2 L/4 + n3`` (``n3 < L/4``) is multiplied by
  ``W^e`` with ``e = n3 (k1 + 2 k2) 4^k`` (modulo 2048).
* Stage 10 is a BF2I butterfly on neighbouring elements (``L = 2``).
* Butterfly sums are formed in full width. When bit ``s`` of the frame's
  ``FFT_SCALE`` is 1 the result is halved as ``(v + 1) >>> 1``. It is then
  clamped with ``sat16``.

Twiddles are ``W^m = Wc[m] - j Ws[m]`` from a quarter-wave table
``C[i] = round(32767 cos(2 pi i / 2048))``, ``i`` = 0 to 512. For
``m = 512 q + r``: ``(Wc, Ws)`` is ``(C[r], C[512-r])`` for ``q`` = 0,
``(-C[512-r], C[r])`` for 1, ``(-C[r], -C[512-r])`` for 2 and
``(C[512-r], -C[r])`` for 3. The product is::

    y_I = sat16(rnd15(x_I Wc + x_Q Ws))
    y_Q = sat16(rnd15(x_Q Wc - x_I Ws))

Output position ``n`` holds bin ``bitrev11(n)``. ``FFT_SAT`` bit ``s`` is set
when stage ``s`` (or the twiddle product after it) clamped a value in a real
frame. For an odd stage the bit covers both the butterfly and the twiddle
product. The frame descriptor leaves with the frame's first output.

Delay lines of 64 words and more are two-port SRAM: 1024 as two 512x32 in
series, 512 as one 512x32, and 256, 128 and 64 as one 256x32 each. Shorter
lines are registers. No SRAM port reads an address in a cycle in which the
other port writes it.

Impulse test (``ins_impulse``)
------------------------------

For every real frame that is neither erased nor flush, the impulse unit sums
``P = I^2 + Q^2`` (unsigned, 32 bits) over the frame's FFT outputs into the
symbol energy ``E``. The sum is exact (at most 43 bits) and never
saturates. The unit keeps a floor ``F``, unsigned with 12 fraction bits.
At the end of the frame::

    thrF = (HIT_THR * F) >> 4              (HIT_THR in units of 1/16)
    hit  = E * 2^12 > thrF
    Ec   = min(E * 2^12, thrF)
    F    = max(F + ((Ec - F) >>> FLOOR_SHIFT), FLOOR_MIN * 2^12)

``F`` is loaded with ``FLOOR_INIT * 2^12`` when ``CTRL.enable`` rises.
``HIT_COUNT`` counts hit frames. Because every frame moves the floor, a load
step is learnt instead of locking the floor. The floor rises by at most a
factor of ``1 + (HIT_THR/16 - 1) / 2^FLOOR_SHIFT`` per frame (1.125 with the
reset settings), so a load step of +10 dB leaves about 11 frames hit, with
every bin erased. With
``HIT_THR`` > 16, ``FLOOR_MIN`` >= 1 and ``FLOOR_SHIFT`` <= 7, a clipped
update always raises a floor that sits at its minimum, so the floor recovers
from a silent channel.

The frame descriptor then carries ``hit`` and the per-bin floor
``Fb = (F >> 12) >> 11`` (the floor after this frame's update).

Symbol buffer (``ins_symbuf``)
------------------------------

Four two-port 512x32 macros hold 2048 words. The FFT writes each frame in
output order, and the buffer reads the previous frame in natural bin order at
the same addresses, one tick ahead of the write. The address map alternates
between natural and bit-reversed each frame, so the reorder needs no second
buffer. A frame's bins leave while the next frame is written, by then the
impulse decision is known.

Statistics and erasure test (``ins_stats``, four ``ins_stats_bank``)
--------------------------------------------------------------------

Bins pass westward on a pipelined bus in natural order with their frame
descriptor. Bank ``b`` holds bins with ``bin mod 4 = b``: one single-port
512x64 macro holds ``{V, M}`` and one single-port 512x32 macro holds
``{pers[7:0], PK[23:0]}`` (96 bits a bin). For a real frame that is neither
erased, flush nor hit, each bin is read, updated and written back::

    d    = P - M                                  (signed)
    d2   = min((d * d) >> 16, 2^32 - 1)
    dev  = warm and 4 * d2 > ERASE_K2 * V         (ERASE_K2 in units of 1/4)
    M    = M + (d >>> MEAN_SHIFT)
    V    = V + ((d2 - V) >>> VAR_SHIFT)
    PK   = max(min(P >> 7, 2^24 - 1), PK - (PK >> 8))
    pers = 16 * P > PERS_THR * Fb ? min(pers + 1, 255) : 0

``warm`` is 1 once ``WARMUP`` frames have updated the statistics since the
last clear sweep. The count of updates is taken before the frame's own
update and saturates at 255, so the first frame tested is the one that makes
update ``WARMUP + 1`` (every frame when ``WARMUP`` is 0). The test compares
with the ``V`` from before the frame's update. A bin's ``out_erasure`` is
``dev`` for such a frame, and 1 for every bin of a hit or erased frame, whose
statistics are left as they were.

In releases 1.1 and 2.0, a bin also leaves with ``out_erasure`` = 1 whenever
it leaves with ``out_ingress`` = 1, because the residue of a cancelled carrier
stays in its bin and the demapper must give it no weight. The output stage
makes the OR, so the statistics, the floor and the requests see the
erasure test's own result in every release. Release 1.1 makes the OR on
spare cells (ECO 1); from release 2.0 on it is in the RTL. Release 1.0
gives such a bin the erasure test's result alone.

Allocation request
  A bin requests a tracker when its new ``pers`` is at least ``PERS_LIMIT``
  and its power is at least that of both neighbours in the same frame (a
  neighbour beyond bin 0 or bin 2047 counts as 0). A carrier that leaks into
  several bins then asks from its strongest bin only. A bin asks again in
  every frame in which this holds. A hit frame raises no requests.

Tracker allocator (``ins_alloc``)
---------------------------------

The allocator keeps, for each tracker, whether it is active or reserved and
its bin.

Collect
  During a frame's statistics pass it keeps the 16 strongest requests in a
  sorted list (equal powers keep the lower bin first; a request weaker than a
  full list is dropped).

Grant
  After the frame's last bin it takes the list from the strongest down. A
  request within ``GUARD`` bins (circular distance modulo 2048) of an active
  or reserved tracker is ignored. Otherwise the lowest-numbered free tracker
  is reserved for its bin. If no tracker is free, ``REFUSED_COUNT`` counts
  the request. The guard is applied after each grant, so one carrier never
  gets two trackers.

  A request is within the guard when its distance to the tracker's bin is at
  most ``GUARD``. The distance is circular, so bins 0 and 2047 are one bin
  apart here, unlike in the neighbour test of a request. Distance 0 is
  always within the guard, so a bin that already has an active or reserved
  tracker never gets a second one.

Start and flags
  A reserved tracker starts at the next frame start. The grants of frame
  ``n`` are made during frame ``n + 3`` (after its start and before the start
  of frame ``n + 4``), so they take effect at frame ``n + 4``. Their outcome
  is that of grants made at the start of frame ``n + 3``, just after that
  start's retirements and starts. When the core is disabled before frame
  ``n + 3`` starts, the grants are made during the flush and take effect at
  the first frame after the block is enabled again. Their outcome is then
  that of grants made at the disable, in frame order. ``GUARD`` is read when
  the grants are made.
  A start or a retirement at frame ``T`` changes the ingress flag of the
  tracker's bin from frame ``T`` on: ``out_ingress`` of bin ``b`` in frame
  ``s`` is 1 exactly when a tracker on ``b`` is active for frame ``s``.
  Retirement frees the tracker at once, so a grant made later in the same
  frame may use it.

Output (``ins_output``)
-----------------------

The output stage keeps the ingress flags in one two-port 256x16 macro, two
bits a bin (bit 0 ingress, bit 1 unused and written 0). Pending flag changes
are held with their first frame number. As each bin is read, a pending change
for that bin whose frame number is at or before the bin's frame replaces the
stored flag, and the memory is written after the output has left that word,
so flags always describe the bins they leave with, including bins 0 and 2047
of back-to-back frames with no prefix.

For each bin of a real frame that is not flush, the stage drives ``out_i``,
``out_q``, ``out_bin``, ``out_erasure`` and ``out_ingress`` for one cycle
with ``out_valid`` high. All output ports are registered.

Latency
  The FFT and the symbol buffer move only on ticks, so each bin waits for the
  tick that carries it out. Counting ticks from the first tick of frame
  ``n + 2``, bin ``j`` of frame ``n`` leaves 18 cycles after tick ``j + 41``.
  A window sample becomes a tick 12 cycles after it is presented at ``in_i``,
  so a bin leaves 30 cycles after the sample of its tick. Bins 2007 to 2047
  of frame ``n`` therefore leave during the first 41 ticks of frame ``n + 3``,
  and when the input stops they wait, with frames ``n + 1`` and ``n + 2``,
  for more ticks or for the flush of a disable. With a sample in every cycle
  and no prefix the block gives one bin per cycle.

Reset and initialization
========================

There are three reset ports, each active low, asserted asynchronously and
released synchronously in its own domain through a reset synchronizer. In
``scan_mode`` the synchronizers are bypassed.

``rst_n`` (core, ``clk``)
  Clears the data path, the allocator, the trackers, the register file, the
  memory BIST sequencer and the core side of the ring handshake. The read
  data of the handshake and the collars' fail bits keep their values, so a
  read that the node takes as acknowledged returns the register's value, and
  the TAP reads a finished test's fail bits until it sees done fall. The
  core's reset state is synchronized into ``ring_clk``. After release the core
  clears the flag memory (256 words) and the four statistics banks (512 words
  each, in parallel) in 512 cycles. The sample port takes nothing until the
  sweep has ended and ``CTRL.enable`` is set, then waits for ``in_sym_start``.
  ``out_valid`` stays low until the first frame after reset leaves.
  A core reset cuts the bin stream short. Frames that were complete before
  it leave only as far as they got before the reset was asserted (a prefix
  of their bins, possibly none), and the frame that was open never leaves.
  Minimum low time: 3 ``ring_clk`` cycles (120 ns), so that the ring node
  sees the core in reset and drops any request in flight.

``ring_rst_n`` (ring node, ``ring_clk``)
  Clears the ring node. The payload of a request in flight (address, data,
  write bit) has no reset and is held until the core has seen the request
  low, so a write either completes intact or does not happen. After release
  the node answers every access as not accepted until the core has seen its
  request line low (at most 4 ``ring_clk`` cycles). Minimum low time: 2
  ``ring_clk`` cycles.

``trst_n`` (TAP, ``tck``)
  Resets the TAP to Test-Logic-Reset with IDCODE selected. A memory test in
  progress runs to its end. Minimum low time: 2 ``tck`` cycles.

No port accepts a transfer while the logic behind it is in reset: samples are
discarded, ring accesses are answered as not accepted (or, during
``ring_rst_n``, not answered), and the TAP stays in Test-Logic-Reset.

Every accumulator and decision is gated by valid data, so in four-state
simulation no control output (``out_valid``, ``out_erasure``,
``out_ingress``, ``ring_out_valid``, ``tdo``) is unknown after reset.

Control and test
================

Register ring (``ins_ring``) and register file (``ins_regs``)
  A node on the chip's 25 MHz register ring. A request addressed to this
  node is handed to the core register file through a four-phase request and
  acknowledge handshake with two-stage synchronizers, and the node inserts a
  response packet into the ring when the access is done. Every core register
  has one writer. The packet format, the register map and the timing are in
  the interface specification.

TAP (``ins_tap``)
  IEEE 1149.1 state machine with a 4-bit instruction register, BYPASS,
  IDCODE, and private instructions that start memory BIST and read its
  result. ``tdo`` is launched on the rising edge of ``tck``; the chip's TAP
  retimes it to the falling edge. Boundary scan belongs to the chip's TAP.

Memory BIST (``ins_mbist``)
  A sequencer on ``clk`` runs March C- (up w0; up r0 w1; up r1 w0; down r0
  w1; down r1 w0; down r0) at core speed over all 19 macros in parallel,
  testing port A and then port B of each two-port macro. It sends pipelined
  commands to a collar in each SRAM wrapper, which drives the macro's BIST
  pins, compares the registered read data and keeps a sticky fail bit, which
  only a test start clears. The TAP reads done and the 19 fail bits. A start is accepted only while the
  core is disabled and its flush has ended, and is otherwise refused. The
  collars hold ``MEN`` and ``BIST_MEN`` low for one cycle on each side of
  every ``BIST_EN`` change. After the test the core runs its clear sweep,
  which also releases every tracker and discards pending requests and flag
  changes, as a core reset does. It drops every reservation and pending
  grant, clears the statistics and restarts the warm-up count. It keeps the
  floor, the frame counter, ``FFT_SAT`` and the three counters
  (``FRAME_ERRORS``, ``HIT_COUNT``, ``REFUSED_COUNT``).

Scan
  Full scan with 16 chains, stitched by location after the first global
  placement. In ``scan_mode`` the clock muxes at the roots put ``tck`` on
  every core and ring flop, and resets come straight from their ports. The
  TAP's own flops are not on a chain. Each ``scan_in`` and ``scan_out`` is
  retimed by a flop on the TAP's branch of ``tck``, with a lockup latch into
  the core chain. SRAM read data goes straight into a scan flop at the macro
  edge, whose scan enable is ``scan_en | scan_mode``.

Clock gating
  Each tracker, each FFT stage group, the symbol buffer and each statistics
  bank has a clock gate (``ins_clock_gate``, a latch-based gate with a test
  enable) on its enable. Banks that load rarely have one too, opened by
  their own load condition: the window's prefix store, the allocator's
  request list and its copy for the grant loop, and the five step groups of
  the impulse threshold engine. The read register of each one-port macro and
  the port A read register of each two-port macro are clocked only in the
  cycle after a read at the macro's pins. Their gates take ``scan_en |
  scan_mode`` as test enable, so that these registers still shift in
  capture, and every other gate takes ``scan_en``.

Wrappers
  Every SRAM, clock gate, clock mux and synchronizer stands behind an
  ``ins_`` wrapper. The macros' ``A_DLY`` and ``B_DLY`` pins are tied to 1
  and bit masks to all ones. The two-port wrapper asserts that no cycle
  reads an address on one port while the other port writes it.

Clocking and modes
==================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 7.692 ns (130 MHz)
     - data path, register file, memory BIST
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - ring node
   * - ``tck``
     - 50 ns (20 MHz)
     - TAP, and every scanned flop in ``scan_mode``

The three clocks are asynchronous. Crossings use two-stage synchronizers on
single control bits (request, acknowledge, reset state, BIST start and done)
and carry data that is held stable while the control bit is in flight. The
held data (the ring payload, the register file's read data and the collars'
fail bits) has no reset, so a reset of the sending side cannot change it
while the receiving side may still take it.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - timed
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - data path, ring, TAP, crossings
   * - ``shift``
     - ``scan_mode`` = 1
     - shift and capture at 20 MHz on ``tck``
   * - ``bist``
     - ``scan_mode`` = 0, ``scan_en`` = 0, BIST select 1
     - sequencer, collars and the macros' BIST pins at 130 MHz

In ``shift`` mode the root muxes pass ``tck`` to the core and the ring node,
and the constraints name the two copies ``tck_core`` and ``tck_ring``.
``clk`` and ``ring_clk`` then reach no register, and ``make clock-report``
checks that each of them stops at a root mux whose select is held by case
analysis. The same target measures insertion delay, skew and slew of every
clock in every mode at the slow, typical and fast corners, one timing session
each, and fails on a clock that reaches nothing without being held off, a
missing or unreadable report, a slew over its Liberty limit, or a slew over
150 ps at a register clock pin at the typical corner.

Path exceptions
---------------

Every exception in the constraints is a bound of ``set_max_delay
-ignore_clock_latency`` paired with a ``set_false_path -hold`` over the same
paths. The resets have one pair for each port outside ``shift`` mode, and
the crossings one pair for each direction between two clocks. There are no
multicycle paths and no clock groups. The table gives the endpoints that
each pair covers on the layout of release 2.2 (``make exceptions-report`` on
the layout of run r25), as the timer finds them in each mode (``tck`` stands
for ``tck``, ``tck_core`` and ``tck_ring`` in ``shift`` mode).

.. list-table::
   :header-rows: 1

   * - paths from, to
     - ``func``
     - ``shift``
     - ``bist``
     - endpoints
   * - ``rst_n``
     - 3
     - 0
     - 3
     - its two synchronizer flops and the bypass mux input, which
       ``scan_mode`` = 0 deselects
   * - ``ring_rst_n``
     - 3
     - 0
     - 3
     - as ``rst_n``
   * - ``trst_n``
     - 3
     - 0
     - 3
     - as ``rst_n``
   * - ``clk``, ``ring_clk``
     - 47
     - 0
     - 47
     - 2 synchronizer first stages, the 16 flops that take the held read
       data, 29 scan data pins
   * - ``ring_clk``, ``clk``
     - 241
     - 0
     - 241
     - 1 synchronizer first stage, the 211 register file flops that take the
       held address, write data and write bit, 29 scan data pins
   * - ``clk``, ``tck``
     - 40
     - 34
     - 40
     - 4 synchronizer first stages, the 20 TAP flops that take the held fail
       bits, the 16 ``scan_out`` retiming flops. In ``shift`` mode the input
       stage flops behind ``in_*``.
   * - ``tck``, ``clk``
     - 17
     - 46
     - 17
     - 1 synchronizer first stage, the 16 scan data pins behind the
       ``scan_in`` lockup latches. In ``shift`` mode the ``out_*`` ports.
   * - ``ring_clk``, ``tck``
     - 0
     - 19
     - 0
     - in ``shift`` mode the ring node's flops behind ``ring_in_*``
   * - ``tck``, ``ring_clk``
     - 0
     - 17
     - 0
     - in ``shift`` mode the ``ring_out_*`` ports

``make exceptions-report`` counts these from the timer's own paths and fails
when an exception reaches an endpoint outside the kinds in the last column. A
synchronizer first stage must be driven by exactly one flop, held data must
come only from the registers that the handshake holds, a scan data pin is
accepted only while case analysis holds its flop's scan enable at 0, and a
reset port must stay inside its own domain. The scan data pins are there
because the chains cross from one clock domain to another.

In ``func`` and ``bist`` mode the reset ports' hold cut lies inside one
clock, since each port reaches only its own synchronizer. It is safe because
a synchronizer clears at once with its port and releases only at a clock
edge, once the port was already high at the edge before, so a removal miss
at the first stage moves the release by one cycle at most. A probe bound into
every synchronizer checks exactly that in each run of the project's
simulator (tb/ins_rtl_probes.sv), and fails a run in which a synchronizer
saw no release. A copy of the synchronizer that releases at the first edge
failed the ``ring_tap`` run with this probe alone.

Over the three modes the timer checks 186,264 endpoints, and 824 of them
are under an exception (354 each in ``func`` and ``bist``, 116 in
``shift``). Summed over each exception's own selection they are 1,648, in
this report and in sign-off's record (r25) alike.

In ``shift`` mode the reset ports reach every flop of their domain on
``tck``, and the tester drives them like ``scan_en``, from the ``tck`` edge
to half a period after it. The constraints time them so, with no bound and
no hold cut, and both the flow and sign-off check their recovery and
removal at every flop. ``make exceptions-report`` also holds the removal to
the 0.05 ns margin of every other hold check and fails if it is missed at
any corner. The router's antenna diodes on the reset nets end paths in the
timer but hold nothing, so they are not counted. On the layout of r25:

.. list-table::
   :header-rows: 1

   * - port
     - endpoints in ``shift``
     - least recovery slack (slow)
     - least removal slack (slow, typical, fast)
     - endpoint of the least removal slack
   * - ``rst_n``
     - 17,745
     - 17.26 ns
     - 0.391, 0.240, 0.163 ns
     - ``u_core_reset_sync.stage[0]``
   * - ``ring_rst_n``
     - 141
     - 18.97 ns
     - 1.459, 0.820, 0.468 ns
     - ``u_ring_reset_sync.stage[1]``
   * - ``trst_n``
     - 56
     - 19.38 ns
     - 2.639, 1.515, 0.899 ns
     - ``u_tap_reset_sync.stage[0]``

Sizing
======

The block was first planned at about 110,000 cells. That was an estimate made
before the RTL existed, and the planned size is now the measured one: about
129,000 cells with ``TRACKERS`` at 2, the least this specification allows.
The RTL of release 2.3 synthesizes to 148,803 cells, 19 of them SRAM
macros, at the slow corner and 7.692 ns (run r28). Its frequency estimate
adds about 18,200 cells to release 2.2's 130,566, of which 2,403 are
flip-flops (the 19 phase differences, the sums, the CORDIC and the slope's
multiplier and accumulator of each tracker).

The table gives the cells of each unit from ``make synth-units`` on release
1.0's RTL (run r08), which synthesized to 129,148 cells as a whole. That run
keeps each unit apart, so no logic is merged across their edges, and the
units add up to 130,298. The counts include the macros. The RTL changes
since then add about 1,400 cells to the whole up to release 2.2 (its clock
gates and trim), and the frequency estimate of release 2.3 about 18,200
more, all in the canceller.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - FFT (``ins_fft``)
     - 49,321
   * - canceller with two trackers (``ins_canceller``)
     - 31,885
   * - statistics (``ins_stats``)
     - 19,631
   * - impulse test (``ins_impulse``)
     - 8,563
   * - receive window (``ins_window``)
     - 7,857
   * - tracker allocator (``ins_alloc``)
     - 5,325
   * - output stage (``ins_output``)
     - 2,220
   * - symbol buffer (``ins_symbuf``)
     - 1,941
   * - register file and ring node (``ins_regs``, ``ins_ring``)
     - 1,868
   * - input stage (``ins_input``)
     - 788
   * - TAP, memory test sequencer, control, reset synchronizers and clock
       muxes
     - 465
   * - top level
     - 434
   * - total
     - 130,298

The estimate fell short mainly on the multipliers. Each tracker forms ten
16 x 16 products in every cycle (the rebuilt ingress, the turn of its
amplitude and the error gradient), and the FFT has five twiddle multipliers
of four products each. The FFT and the canceller hold 62% of the cells.

Each further tracker added about 16,000 cells to release 1.0's RTL. With
``TRACKERS`` at 3 the same synthesis gave 146,352 cells, and the canceller
alone 47,873 (``TRACKERS`` changed in a scratch copy of ``ins_pkg`` only).
Release 2.3's frequency estimate adds about 9,100 cells a tracker on top.
