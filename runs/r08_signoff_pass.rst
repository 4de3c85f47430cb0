=========================================
r08: whole sign-off run, SIGNOFF PASS
=========================================

The whole sign-off run, ``make signoff SIGNOFF_ARGS=--record``, alone on the
machine, on the layout of commit cb225a4 rebuilt from synthesis. It took 56
minutes and ended in ``SIGNOFF PASS ins: 30 passed; not applicable: frozen,
levels, faults, record``. The project's own checks that make signoff runs
after it (floorplan, final layout, scan shift, memory test and four-state
runs on the final netlist) passed as well.

.. image:: ../doc/img/ins_r08.png
   :width: 100%

What came before it
===================

The first run of the day, on the r07 layout and alone on the machine, got
through every check for the first time (LVS passed, 14 of 14 items) and
failed two: record, because runs/signoff.csv did not exist yet, and rtl::

    FAIL  rtl          5 of 6 items passed
      fail registers: 201 of 16821 registers' next states differ from the RTL:
      u_canceller.delay_valid[0], u_canceller.delay_valid[1], ...
      note: 1036 registers of the RTL have no partner: u_window.store[0], ...

The check's own read of the RTL showed why. Bit 0 of ``delay_valid`` took
its next state from bit 1, so the one-bit unpacked arrays ``delay_valid``
and ``pending_value`` were numbered in reverse and each register was
compared with its neighbour. The variably indexed prefix store of the
window stayed one 1,024-bit vector that paired with none of the netlist's
store flops. Everything fed by these registers then differed. The netlist
itself was correct: the equivalence checker had proved it equal to the RTL.
Listing the store under ``[[retimed]]`` changed nothing (same 201 points),
so the RTL was changed instead (commit 0c4860b). The two arrays became
packed vectors, and the store is read and written through fixed indices.
The bench still passed 17 of 17, and the rtl check on a netlist of the new
RTL passed with 0 differences in 64 random runs.

The layout of the new RTL missed setup by 0.056 ns on 24 SRAM read paths.
The capture flops of those paths had no late clock, because placement
repair had put inverter pairs between the macro and the flop, and the clock
tree stage only looked at the flop's own data net. The search now walks back
through buffers and inverters and finds all 1,056 capture flops, not 817.
That left one endpoint at -0.003 ns. The ECO stage now runs a setup repair
on the extracted wires with a 0.04 ns margin, for the 12% more capacitance
of the sign-off's slow corner. It upsized 3 cells and routed 11 nets again
with 0 router and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - step
     - sign-off setup (ns)
     - hold (ns)
     - endpoints missing
   * - r07 layout (before the RTL change)
     - +0.118
     - +0.112
     - 0
   * - new RTL, old capture flop search
     - -0.056
     - +0.110
     - 24
   * - capture flops found through repair buffers
     - -0.003
     - +0.104
     - 1
   * - ECO setup repair (r08)
     - +0.024
     - +0.104
     - 0

Report lines
============

From the run::

    PASS  rebuilt      4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       33 of 33 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          14 of 14 items passed
    PASS  macros       23 of 23 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: ... synth_cells=1.2913e+05 cell_area_um2=2.4675e+06
      wire_length_um=8.1287e+06 power_mw=382.37 setup_slack_ns=0.023753
      hold_slack_ns=0.10402
    SIGNOFF PASS ins: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup and hold, func, shift and bist at slow, typical and fast
     - +0.024 ns and +0.104 ns, 60 of 60 items
   * - static IR drop at the peak window, six taps per rail
     - 0.615% VDD, 0.607% VSS (limit 1.6%)
   * - DRC, main deck with density, merged GDS with fill
     - 0 markers (590 rules; the kit's extra rules not run, as the
       configuration says for a design of over 10,000 cells)
   * - LVS, 385,104 instances, 158,768 nets, 159 ports
     - 0 opens, 0 shorts, 0 port faults
   * - routing and antennas
     - 0 violations, 0 opens, 0 antenna nets
   * - rtl, final netlist against the RTL
     - pass; 1,129 of 58,701 compare points rest on the random runs
       (multiplier and accumulator bits), with 0 differences
   * - clocks
     - clock slew 98.6 ps at typical (limit 150), skew 0.286 ns, port skew
       0.124 ns (``tck_core`` in ``shift``)
   * - mutants, coverage
     - 26 of 30 and 16 of 20 caught; 99.0% lines, 98.7% branches
   * - power at the peak window (typical)
     - 382.4 mW, of which 194.5 mW in the macros
   * - final-check
     - utilization 62.36%, spares 1.87% (farthest cell 152.6 um), 0 empty
       sites
   * - gate-checks on the final netlist
     - scan shift through 16 chains, memory test (19 macros, 10,513
       cycles) and the four-state runs pass

runs/signoff.csv holds the 17 recorded figures of this run, written by the
sign-off tool's ``--record``. Later runs are compared with it.

Not checked or still weak
=========================

* The kit's extra DRC rules were not run, and the SRAM macros are black
  boxes to DRC and LVS (the kit's own layouts).
* Four mutants in all logic and four in control logic survive; they are
  listed with their reasons in r06. One of them (the frame number of a
  pending flag change never stored) fails the bench when written into the
  RTL by hand; why the tool's mutant survives was not found.
* The setup margin at the slow corner is 24 ps, all of it on SRAM read
  paths.
* The block is about 17% over the planned 110,000 cells (129,129 after
  synthesis, 157,655 routed with scan, clock trees, repair buffers and
  spares), with two trackers in place of the six planned.
