=====================
Power and supply drop
=====================

The sign-off limit on static drop is 1.6% of the supply on each rail at the
peak workload's power, which is the specification's 2% at 1.25 times that
power. The chip feeds each rail only at six taps on the block's centre line
(doc/floorplan.rst gives the grid and its sizing), so those taps are the
only sources of the drop analysis.

Peak workload
=============

The peak is a full-rate stream, every tracker locked, an impulse in every
symbol and every macro accessed in every cycle. The bench's ``workload`` run
gives the first three: trackers lock first, then each frame carries an
impulse, and the run prints ``peak_from_ns`` and ``peak_to_ns`` around that
stretch, which the sign-off configuration takes as the power window.

The simulation cannot give the last one. During hit frames the statistics
macros are idle, the flag macro is read once every eight bins, and the
delay lines and symbol buffer are accessed only on window samples (79% of
cycles). The power figures therefore add, for every macro, the power of a full access in
every cycle, taken from the macros' typical Liberty (internal energy on the
clock pin, in pJ per access) at 130 MHz. A two-port macro counts one write
on port A and one read on port B.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - write (pJ)
     - read (pJ)
     - per cycle (pJ)
     - added (mW each)
   * - 2P 512x32
     - 7
     - 42.3
     - 36.0
     - 78.3
     - 10.18
   * - 2P 256x32
     - 3
     - 33.4
     - 26.0
     - 59.5
     - 7.73
   * - 2P 256x16
     - 1
     - 18.5
     - 14.2
     - 32.6
     - 4.24
   * - 1P 512x64
     - 4
     - 80.0
     - 
     - 80.0
     - 10.40
   * - 1P 512x32
     - 4
     - 42.3
     - 
     - 42.3
     - 5.50

The added power is 162 mW in all. The workload's own accesses are counted
a second time, so the figure is an upper bound on the macros' share.

Where the power goes
====================

Below the macro accounting, the simulated power splits by group as the
sign-off power check gives it (``make power-breakdown`` splits it further
by unit and register, r17). Release 1.1 is run r16, release 2.0 run r20,
release 2.2 run r25 and release 2.3 the record run of r28 on the layout
that r29 rebuilt, each at the peak workload's window.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 2.0 (mW)
     - release 2.2 (mW)
     - release 2.3 (mW)
   * - clock network
     - 43.90
     - 33.20
     - 30.06
     - 31.59
   * - registers
     - 106.75
     - 87.75
     - 87.89
     - 90.54
   * - combinational logic
     - 37.20
     - 37.08
     - 36.01
     - 38.82
   * - macros, simulated accesses
     - 32.17
     - 32.18
     - 32.18
     - 32.18
   * - simulated in all
     - 220.02
     - 190.20
     - 186.13
     - 193.13
   * - with every macro accessed each cycle (sign-off ``power_mw``)
     - 382.31
     - 352.49
     - 348.42
     - 355.42

Release 2.0 gains its saving from clock gates on rarely loaded register
banks, smaller leaf buffers in the clock tree, spare flip-flops with their
clocks tied off, and power recovery on cells with slack
(doc/power_recovery.rst). The macros' share is unchanged, since the peak
counts every macro accessed in every cycle. Release 2.2's new layout has
shorter clock trees (insertion up to 0.45 ns less at the slow corner) and
draws 4.1 mW less in the clock network. Release 2.3's frequency estimate
adds 7.0 mW, most of it in the registers that count and sum every sample;
the estimate unit's other registers sit behind a clock gate of their own
(r28).

Typical workload
================

The typical workload is a full-rate channel with the trackers locked on two
carriers and no impulses (the bench case ``typical``, four frames between
its marks). Its power is the project's own figure, not a sign-off one:
``make power-typical`` runs the sign-off power check on that window, with the
macros counted by their simulated accesses and no addition.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, r16's layout (mW)
     - release 2.0, r20's layout (mW)
   * - power
     - 230.05
     - 200.04
   * - clock network
     - 45.46
     - 34.39
   * - registers
     - 110.28
     - 91.40
   * - combinational logic
     - 38.13
     - 38.06
   * - macros
     - 36.19
     - 36.19

The typical figure lies above the simulated part of the peak, because at
the peak every frame is hit and a hit frame leaves the statistics and their
macros idle.

Flip-flop clock pins: sign-off's figure against the Liberty
===========================================================

Sign-off's power check gives a flip-flop's clock pin about twice the energy
that the kit's Liberty lists for a clock edge, and the layout tool's own
power report gives the Liberty's figure (r17). We traced this on one flop
of release 2.0 by hand, in run r21: ``u_canceller.delay_tag[4][23]$_DFF_PN0_``,
a ``sg13g2_sdfrbpq_1`` on ``clk`` whose D, Q, RESET_B and SCD stay at 1 and
SCE at 0 through the peak window, with 2.6001e8 clock transitions a second.
In sign-off's own power setup (typical extraction, port loads, no clocks
defined) its clock pin has slews of 0.03674 ns rising and 0.02939 ns
falling, and Q drives 7.13 fF. ``python3 scripts/liberty_energy.py`` reads
the typical Liberty's tables at those values:

.. list-table::
   :header-rows: 1

   * - CLK group
     - table
     - values at slews 0.0186 and 0.0966 ns (pJ)
     - energy (fJ)
   * - ``D * RESET_B * !SCE * Q`` (this flop's state)
     - rise
     - 0.0110728, 0.0107104
     - 10.989
   * - ``D * RESET_B * !SCE * Q``
     - fall
     - 0.0110285, 0.0107093
     - 10.984
   * - no ``when`` condition
     - rise
     - 0.0108289, 0.0104574 (the ``!D * !Q`` state's table)
     - 10.743
   * - no ``when`` condition
     - fall
     - 0.0110285, 0.0107093 (the ``D * Q`` state's table)
     - 10.984

Internal power in Liberty is energy per transition of the related pin, and
``when`` picks the table for the cell's state. One clock cycle with Q
static is one rising and one falling edge in the ``D * Q`` state, 10.989 +
10.984 = 21.97 fJ, or 2.857 uW at 130 MHz. No group of Q fires while Q is
still. The group without a condition brings no energy of its own: its
tables repeat two of the states' tables, and stand for states that no
condition covers.

.. list-table::
   :header-rows: 1

   * - report
     - internal power (uW)
     - what it counts on the clock pin
   * - the Liberty, by hand
     - 2.857
     - the ``D * Q`` state's tables
   * - sign-off (instance table of the release run), and OpenROAD on the
       same inputs
     - 5.681
     - the state's tables, and the group without a condition again in full
       (2.825)
   * - the layout tool on the same inputs
     - 2.857
     - the state's tables, and the group without a condition only for the
       share of time that no condition covers, none here

Both tools read each table once per edge of its own kind, so neither counts
a rise table on both edges. The cause was shown on a design of this one
flop with copies of the Liberty changed one group at a time: with the group
without a condition removed both gave 2.857 uW, with it doubled only
OpenROAD moved (by 2.825 uW), with the state's own group removed both fell
back to 2.825 uW, and with one fall table set to 0 both lost 1.428 uW.
A plain ``sg13g2_dfrbpq_1`` (``scan_in_retime_0`` on ``tck``) gives 0.428 uW
by hand and in the layout tool, and 1.061 uW in OpenROAD, 2.48 times as
much, because its unconditional fall table is the 20.65 fJ one of a state
in which the master latch changes. The same rule applies to the D, SCD and
SCE pins.

Over the whole release 2.0 layout, OpenROAD gives 190.20 mW of simulated
power (sign-off's figure less the macro addition) and the layout tool
161.32 mW. With every unconditional group that stands beside conditional
groups of the same pin removed from a copy of the Liberty, both give
139.79 mW, so this rule is the whole of their difference. That last figure
is too low in turn, because it drops the states that no condition covers.
By the Liberty's definition the layout tool's figure is the right one, and
sign-off's peak of 352.49 mW would be about 323.6 mW. The power goal stays
judged on sign-off's figure, which is pessimistic by about 29 mW.

The one-flop designs, the Liberty copies and the whole-layout runs in both
tools were made in a scratch session and are not part of the repository;
only the hand reading is (scripts/liberty_energy.py). The other cells'
tables were not worked by hand, and a session with the clocks defined,
where OpenROAD would weight Q's unconditional group at one half, was not
run.
