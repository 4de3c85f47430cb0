=========================================
r01 to r03: first synthesis and TRACKERS
=========================================

The first complete RTL was synthesized for the slow corner at 7.692 ns with
the project's synthesis script. Synthesis estimates wires from the placed
area, so these slacks are estimates only.

.. list-table::
   :header-rows: 1

   * - run
     - TRACKERS
     - cells
     - registers
     - note
   * - r01
     - 6
     - 218,091
     - 24,818
     - canceller 97,775 cells, about 16,300 a tracker
   * - r02
     - 2
     - 148,635
     - 19,778
     - clock met by 0.29 ns (estimate)
   * - r03
     - 2
     - 129,319
     - 17,906
     - statistics banks share one update pipeline; met by 0.13 ns

Cause
  Every unit came out larger than the plan's first estimate. The canceller
  takes about 16,300 cells a tracker (ten 16x16 products each), the FFT
  49,500 (twenty products in its five twiddle multipliers), and the
  statistics unit 38,250 in r02, because each of the four banks carried its
  own update arithmetic.

Fix
  ``TRACKERS`` was set to 2, the value nearest the planned 110,000 cells
  (three trackers would give about 146,000). The statistics banks then got
  one shared update pipeline, since bins reach the four banks at most one a
  cycle in total; the unit fell from 38,250 to 19,650 cells with the same
  outputs over 1,000 comparison runs and the whole bench.

Open
  The block is still about 18% over the planned size. Three-multiplier
  complex products in the twiddles and the trackers would give the same
  integer sums and save about a quarter of their multiplier area; they were
  not tried.

Cells by unit in r03 (synthesis, TRACKERS 2): fft 49,450, canceller 31,658,
statistics 19,635, impulse 8,712, window 7,856, allocator 5,299, output
4,813, symbol buffer 1,925, control and test about 3,000.

The design specification (section Sizing) has since taken the measured size
of about 129,000 cells as the plan, with the cells by unit of the present RTL.
