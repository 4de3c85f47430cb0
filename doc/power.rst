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
by unit and register, r17). Release 1.1 is run r16 and release 2.0 run r20,
each at the peak workload's window.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 2.0 (mW)
   * - clock network
     - 43.90
     - 33.20
   * - registers
     - 106.75
     - 87.75
   * - combinational logic
     - 37.20
     - 37.08
   * - macros, simulated accesses
     - 32.17
     - 32.18
   * - simulated in all
     - 220.02
     - 190.20
   * - with every macro accessed each cycle (sign-off ``power_mw``)
     - 382.31
     - 352.49

Release 2.0 gains its saving from clock gates on rarely loaded register
banks, smaller leaf buffers in the clock tree, spare flip-flops with their
clocks tied off, and power recovery on cells with slack
(doc/power_recovery.rst). The macros' share is unchanged, since the peak
counts every macro accessed in every cycle.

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
