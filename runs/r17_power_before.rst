==============================================
r17: power breakdown of release 1.1 at the peak
==============================================

This run splits the power of release 1.1's layout (the ECO's final DEF of
r16, SHA-256 03eacab0...) at the peak workload into groups, units and
register groups, before any change for 2.0. flow/power_breakdown.tcl ran in
OpenROAD at the typical corner (1.20 V, 25 C) on exactly what r16's
sign-off power check of release 1.1 used: its typical extraction, port
loads and drivers, typical macro views and per-pin activity of the workload
window (141,953 to 209,843 ns, about 8,830 cycles of ``clk``).
scripts/power_breakdown.py made the tables (``make power-breakdown`` with
POWER_LAYOUT and POWER_SIGNOFF naming r16's folders, 2 minutes)::

    power_breakdown: sign-off 382.31 mW less 162.29 mW added = 220.02 mW simulated; this run 220.02 mW, difference -0.00 mW
    power_breakdown: clock network: sign-off's report 43.90 mW, its instances 43.90 mW, this run 43.90 mW
    power_breakdown: registers: sign-off's report 106.75 mW, its instances 106.75 mW, this run 106.75 mW
    power_breakdown: combinational logic: sign-off's report 37.20 mW, its instances 37.20 mW, this run 37.20 mW

The figures add up to sign-off's own, instance by instance. The macros'
162.3 mW for an access in every cycle (doc/power.rst) comes on top of the
simulated 220.0 mW and is not split here. A cell is on the clock network
when its output carries a clock in the functional mode. Clock-tree buffers
count in the unit that holds most of their sinks, and synthesized logic,
whose names carry no unit, stands under ``other``.

By group
========

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share (%)
   * - clock tree buffers and inverters
     - 3736
     - 23.09
     - 20.72
     - 0.00
     - 43.81
     - 19.9
   * - clock gates
     - 16
     - 0.06
     - 0.02
     - 0.00
     - 0.08
     - 0.0
   * - clock muxes
     - 2
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.0
   * - registers
     - 18319
     - 99.94
     - 6.80
     - 0.01
     - 106.75
     - 48.5
   * - combinational logic
     - 361272
     - 12.07
     - 24.99
     - 0.14
     - 37.20
     - 16.9
   * - macros
     - 19
     - 32.10
     - 0.07
     - 0.01
     - 32.17
     - 14.6
   * - total
     - 383364
     - 167.27
     - 52.60
     - 0.16
     - 220.02
     - 100.0

By unit
=======

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - clock network (mW)
     - registers (mW)
     - combinational logic (mW)
     - macros (mW)
     - total (mW)
     - share (%)
   * - u_fft
     - 8990
     - 15.72
     - 41.84
     - 0.00
     - 27.01
     - 84.57
     - 38.4
   * - other
     - 356260
     - 0.06
     - 0.07
     - 37.20
     - 0.00
     - 37.32
     - 17.0
   * - u_stats
     - 5408
     - 8.42
     - 18.27
     - 0.00
     - 3.32
     - 30.01
     - 13.6
   * - u_canceller
     - 2701
     - 6.78
     - 17.03
     - 0.00
     - 0.00
     - 23.81
     - 10.8
   * - u_window
     - 1581
     - 2.80
     - 7.62
     - 0.00
     - 0.00
     - 10.42
     - 4.7
   * - u_symbuf
     - 1623
     - 2.89
     - 3.88
     - 0.00
     - 1.80
     - 8.56
     - 3.9
   * - u_alloc
     - 1165
     - 2.19
     - 5.31
     - 0.00
     - 0.00
     - 7.50
     - 3.4
   * - u_impulse
     - 1049
     - 2.09
     - 4.80
     - 0.00
     - 0.00
     - 6.88
     - 3.1
   * - spares
     - 2964
     - 0.96
     - 2.54
     - 0.00
     - 0.00
     - 3.50
     - 1.6
   * - u_output
     - 718
     - 0.68
     - 2.01
     - 0.00
     - 0.04
     - 2.72
     - 1.2
   * - u_regs
     - 321
     - 0.61
     - 1.53
     - 0.00
     - 0.00
     - 2.14
     - 1.0
   * - u_input
     - 239
     - 0.38
     - 1.34
     - 0.00
     - 0.00
     - 1.72
     - 0.8
   * - u_mbist
     - 53
     - 0.10
     - 0.25
     - 0.00
     - 0.00
     - 0.35
     - 0.2
   * - u_ring
     - 207
     - 0.17
     - 0.18
     - 0.00
     - 0.00
     - 0.35
     - 0.2
   * - u_tap
     - 69
     - 0.05
     - 0.06
     - 0.00
     - 0.00
     - 0.10
     - 0.0
   * - u_ctrl
     - 3
     - 0.00
     - 0.02
     - 0.00
     - 0.00
     - 0.02
     - 0.0
   * - u_core_reset_sync
     - 3
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.0
   * - u_core_clock_mux
     - 1
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.0
   * - u_tap_reset_sync
     - 5
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - u_ring_reset_sync
     - 3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - u_ring_clock_mux
     - 1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0
   * - total
     - 383364
     - 43.90
     - 106.75
     - 37.20
     - 32.17
     - 220.02
     - 100.0

Register groups
===============

The 15 register groups of most power, with the fraction of cycles in which
their clock pins see an edge and the mean output toggles per flip-flop and
cycle:

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - total (mW)
     - clock edges per cycle
     - Q toggles per cycle
   * - ``u_fft.g_short_line[5].u_line.line``
     - 1024
     - 6.51
     - 0.696
     - 0.350
   * - ``u_stats.stage``
     - 839
     - 5.60
     - 1.000
     - 0.178
   * - ``u_window.store``
     - 1024
     - 5.30
     - 1.000
     - 0.000
   * - ``u_fft.g_short_line[6].u_line.line``
     - 512
     - 3.29
     - 0.696
     - 0.350
   * - ``u_alloc.list_power``
     - 512
     - 2.75
     - 1.000
     - 0.000
   * - ``spares``
     - 364
     - 2.54
     - 1.000
     - 0.000
   * - ``u_canceller.delay_tag``
     - 315
     - 1.88
     - 1.000
     - 0.078
   * - ``u_fft.g_short_line[7].u_line.line``
     - 256
     - 1.67
     - 0.696
     - 0.351
   * - ``u_alloc.loop_bin``
     - 176
     - 0.93
     - 1.000
     - 0.000
   * - ``u_alloc.list_bin``
     - 176
     - 0.93
     - 1.000
     - 0.000
   * - ``u_canceller.g_tracker[1].u_tracker.carrier_i``
     - 112
     - 0.89
     - 1.000
     - 0.366
   * - ``u_canceller.g_tracker[0].u_tracker.carrier_q``
     - 112
     - 0.89
     - 1.000
     - 0.369
   * - ``u_canceller.g_tracker[0].u_tracker.carrier_i``
     - 112
     - 0.89
     - 1.000
     - 0.370
   * - ``u_canceller.g_tracker[1].u_tracker.carrier_q``
     - 112
     - 0.88
     - 1.000
     - 0.366
   * - ``u_output.stage``
     - 122
     - 0.86
     - 1.000
     - 0.208

Reading
=======

Half of the simulated power is in the flip-flops, and nearly all of that is
the clock pin's internal power (99.9 of 106.8 mW), which a flip-flop draws
whether its output changes or not: 5.8 uW each at 130 MHz. 6,800
flip-flops (34 mW) change in fewer than 1% of the window's cycles, and most
of them are clocked every cycle. The largest such banks are the window's
prefix store (1,024 flip-flops, 5.3 mW), the allocator's request list and
grant loop (864, 4.6 mW), the impulse detector's threshold engine (699,
3.7 mW) and the macro read registers outside the FFT's own path (720,
4.2 mW). The FFT's shift registers (2,000 flip-flops, 12.7 mW) are already
gated by the window tick and change in a third of the cycles.

The clock tree takes 43.8 mW, and 40.6 mW of it is in 1,530 buf_8, 1,167
buf_4 and 351 buf_16 cells for 18,100 sinks, with a latency of 2.75 to
2.82 ns over 13 to 15 levels. The 432 spare flip-flops sit on the core
clock and take 2.5 mW with their part of the tree (3.5 mW). These findings
are the base of doc/power_recovery.rst.

The layout tool's own power report gives 181.8 mW on the same inputs. All
of the 38.2 mW difference is internal power, 38.0 mW of it in the
flip-flops: on a single ``sg13g2_sdfrbpq_1`` with only its clock toggling
(2.6e8 transitions per second), OpenROAD gives 5.68 uW and the layout tool
2.82 uW. The kit's Liberty gives the clock pin about 11 fJ a transition
under each of its conditions, which is 2.8 uW, so the sign-off figure
appears to count a flip-flop's clock pin about twice. This was not traced
further. The goal is set on sign-off's figure, so this record and the
breakdown step use OpenROAD, whose figures are sign-off's.
