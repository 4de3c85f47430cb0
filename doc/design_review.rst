==========================
Design review of the plan
==========================

The plan was reviewed twice before design work, each time by working concrete
cases through it. The first review found R1 to R18, the second D1 to D5. Every
fix below is part of the design specification. The last column names the bench
run (``+test=NAME``, with the phase it prints) or the flow step that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A floor that learns only from clean symbols never moves after a +6 dB
       load step, and from a floor of 0 every symbol is hit.
     - serious
     - The floor updates every frame with the energy clipped to the hit
       threshold times the floor, starting from ``FLOOR_INIT``.
     - ``floor`` (phase R1 D1)
   * - R2
     - A carrier at bin 100.5, 30 dB up, leaks into bins 98 to 103 and takes
       six trackers.
     - serious
     - A bin requests only as a local maximum, and the guard refuses bins near
       a tracked bin.
     - ``acquire`` (phase R2 R9 R10 D2 D4): a carrier midway between bins 300 and 301 gets one tracker
   * - R3
     - A one-tap notch at the bin centre cancels a carrier 25 kHz off centre
       by about 3 dB.
     - serious
     - The frequency word is set outside the loop from the rotation of the
       input turned down by the tracker's NCO, summed over segments of 512
       valid samples, and each change kicks the phase by the loop's lag.
       The phase steps on valid samples only.
     - ``offcentre`` and ``depth`` (phase R3); the model's self-test
       requires 26 dB or more on twelve data sets with four prefix lengths,
       and ``make depth-sets`` on 400
   * - R4
     - Gate simulation starts SRAMs at all ones, so every bin reads as
       tracked and the statistics as saturated.
     - serious
     - Clear sweep of the flag memory and statistics after reset and after
       BIST; every accumulator gated by valid data.
     - ``reset_traffic`` (phase R4 R18), sign-off gate simulation
   * - R5
     - A ring write raised before a core reset lands after the release.
     - serious
     - Core reset state synchronized into the ring node, which answers not
       accepted and drops the request; the core takes a request only after
       seeing it low; minimum reset lengths.
     - ``reset_ring`` (phases R5), ``reset_min``
   * - R6
     - A BIST start in traffic breaks the macros' ``BIST_EN`` rule and feeds
       test patterns to the demapper; so does a TAP reset in mid-test.
     - serious
     - Start accepted only when disabled and flushed; collars idle around
       every ``BIST_EN`` change; a TAP reset leaves the test running.
     - ``bist_tap`` (phases R6 memory test start during traffic, R6 trst_n
       in mid-test), wrapper assertion
   * - R7
     - The statistics row (4804 um) is longer than a 4:1 outline at 5.5 mm2.
     - serious
     - Two 512x32 statistics macros move to the middle row.
     - floorplan check in CI on every placed layout
   * - R8
     - A scan mux on the SRAM read path uses the 0.2 ns left after clock to
       output.
     - serious
     - Read data goes straight into a scan flop at the macro edge.
     - slow-corner setup after placement
   * - R9
     - A refused request is never retried, so a tracker freed later stays idle.
     - serious
     - A bin requests in every frame while the condition holds.
     - ``acquire``: four carriers on two trackers; when bin 2047's carrier
       stops and its tracker retires, bin 0 gets the freed tracker and bin
       1300 stays refused
   * - R10
     - Flags change two symbols ahead of the bins they describe.
     - moderate
     - Trackers start and stop at frame starts; flag changes carry their
       first frame.
     - ``acquire``: every bin's ``out_ingress`` against the model across
       assignments and the retirement
   * - R11
     - A flag write lands on the word the output reads on the other port.
     - moderate
     - Pending changes are applied as bins are read; the write follows.
     - two-port wrapper assertion, active in every run
   * - R12
     - Both ports of a two-port macro in one March element collide.
     - moderate
     - Port A is tested, then port B.
     - two-port wrapper assertion in ``bist`` and ``bist_tap``
   * - R13
     - ``tdo`` launched on the falling edge misses a 25 ns output budget.
     - moderate
     - ``tdo`` launched on the rising edge; the chip's TAP retimes it.
     - sign-off timing of ``tdo`` in every mode: met in func, shift and
       bist at every corner (r07, again in r08)
   * - R14
     - Flush samples update the floor and statistics and leave a spurious
       symbol.
     - moderate
     - Flush frames are tagged and skip the floor, statistics, allocator and
       ``out_valid``.
     - ``flush`` (phase R14 disable flush re-enable)
   * - R15
     - A taper change after the prefix tail was stored gives weights summing
       to 1.9; an early start leaves the FFT out of step.
     - moderate
     - Settings copied at the frame start; an early start finishes the frame
       with zeros, flags it and drops the new symbol.
     - ``framing`` (phase R15)
   * - R16
     - In shift, ``tck`` reaches core flops 2 ns after the TAP's flops, outside
       the port skew window.
     - moderate
     - ``scan_in`` and ``scan_out`` retimed on the TAP's branch with a lockup
       latch.
     - sign-off clock checks in ``shift``: port skew items pass, port skew
       0.113 ns (r07), 0.124 ns (r08); scan shift simulation through all 16
       chains passes
   * - R17
     - ``bist`` mode had no ``ring_clk``; functional ports had no clock in
       ``shift``.
     - minor
     - Every mode defines all three clocks and times every port.
     - ``signoff run --early`` in CI, every mode
   * - R18
     - Samples taken while the core is in reset reach the output.
     - minor
     - Samples are discarded until reset release and the end of the sweep,
       then the block waits for a symbol start.
     - ``reset_traffic`` (phase R4 R18)
   * - D1
     - After a quiet channel the floor rounds to 0 and stays there, so every
       later symbol is hit.
     - serious
     - The floor is clamped to ``FLOOR_MIN`` and has 12 fraction bits, so a
       clipped update always raises it from the minimum.
     - ``floor`` (phase R1 D1): silence takes the floor to ``FLOOR_MIN``,
       then hits stop within four frames of full load
   * - D2
     - Leakage bins below a strong carrier reach the persistence limit with
       the carrier's bin and take the tracker first, in bin order.
     - serious
     - Requests are collected over the frame and granted strongest first,
       with the guard applied after each grant.
     - ``acquire`` (phase R2 R9 R10 D2 D4): bins 0 and 2047 request in the
       same frame; the stronger, 2047, gets the tracker and the guard then
       ignores bin 0, which comes first in bin order
   * - D3
     - The clear sweep after BIST zeroes the flag of a tracker that keeps
       running, so its bin leaves unflagged.
     - serious
     - The sweep after BIST also releases every tracker and drops pending
       requests and flag changes.
     - ``bist`` (phase D3): after the test no tracker is active and every
       flag is 0
   * - D4
     - A flag change for bin 3 waits behind the output's read of word 0, so
       bin 3 leaves with the old flag.
     - moderate
     - Pending changes are applied to the bins as they are read, by bin and
       frame number.
     - ``acquire``: bin 2047's flag falls in frame 9 and bin 0's rises in
       frame 10, back to back with no prefix
   * - D5
     - A ring reset during a write clears the payload while the core's
       synchronizer already holds the request.
     - moderate
     - The payload has no reset and is held until the core has seen the
       request low.
     - ``reset_ring`` (phase R5 D5 ring reset during a ring write)

Review of the power recovery for 2.0
====================================

The clock gates of the power recovery (doc/power_recovery.rst) change the
clocking, so the proposal was reviewed before its RTL was written, against
the requirements, the design specification and the RTL of release 1.1, by
working each bank's loads and readers cycle by cycle. The review found P1 to
P8. Each fix went into the proposal before the RTL. The checks of the new
gates are in tests/power (``make gate-enable-checks`` and
``make gate-enable-mutants``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``engine_product`` behind a gate open on steps 1 to 8 misses its
       clear at step 0, so the second threshold is twice the right one and
       hits stop after the first frame.
     - serious
     - The product's gate opens on steps 0 to 8; the step-0 gate keeps the
       snapshot registers only.
     - ``floor`` (phase R1 D1) and ``workload``; the product gate's
       shut-early mutant
   * - P2
     - The product gate shut at step 8 changes nothing in any case, because
       no case sets bit 7 of ``HIT_THR``.
     - moderate
     - The gate checks compare every gate's pulses with its bank's load
       condition, so a gate shut a cycle early fails there in every case.
     - ``gate-enable-mutants``: shut-early mutant of ``u_product_gate``
   * - P3
     - A gate held open changes no output, because each bank keeps its load
       condition, so no bench run can catch it and the saving is lost.
     - moderate
     - Gate checks bound into the design fail on a pulse without a load, and
       the peak power is a sign-off goal.
     - ``gate-enable-mutants``: held-open mutants; the ``power_mw`` goal
   * - P4
     - In a capture cycle (``scan_mode`` 1, ``scan_en`` 0) the macro read
       registers behind a gate on ``scan_en`` hold when their read flag was
       shifted in as 0, where the specification has them shift.
     - moderate
     - The G5 and G6 gates take ``scan_en | scan_mode`` as their test
       enable, the read flops' own scan enable.
     - scan shift check on the final netlist (``make gate-checks-final``)
   * - P5
     - A gate on the read registers' clock parts the macro read path's
       launch and capture clocks higher in the tree, on the block's
       tightest path.
     - moderate
     - The late-capture buffers stay below the gate, and the read paths
       are judged at the slow corner in ``func`` and ``bist``.
     - sign-off ``slack`` and ``corners``
   * - P6
     - The proposal gave the enable path half a cycle; it has the whole
       cycle less the gate's setup and the tree below the gate.
     - minor
     - Text corrected.
     - sign-off clock-gating checks at the slow corner
   * - P7
     - The savings left out the new cells' own power (0.4 mW) and overstated
       how often G1 opens (0.6%, not 1.4%).
     - minor
     - Figures corrected.
     - the power breakdown after the change (run record)
   * - P8
     - The configuration registers were left out for a wrong reason: the
       request's synchronizer stages are on the scan chains.
     - minor
     - Reason corrected: a gate enabled through the crossing would be a new
       crossing endpoint, for 1.5 mW.
     - none needed
