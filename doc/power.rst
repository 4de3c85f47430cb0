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
