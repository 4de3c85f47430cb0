=====================================================
r18: clock tree and power recovery trials at the tree
=====================================================

The breakdown of r17 puts 43.8 mW of the peak power in the clock tree, 40.6
mW of it in 1,530 buf_8, 1,167 buf_4 and 351 buf_16 cells, and 2.5 mW in
the spare flip-flops on the core clock. These trials changed only the tree
stage (flow/cts.tcl) of the 2.0 RTL with ECO 1 in it (commit c57b715, before
the new clock gates), each from the same placement, in runs of 4 threads
side by side. Each trial was judged at the tree stage by the clock tree
builder's own summary and by a typical-corner power report on placement
parasitics with the timer's default activities, which prices every clock
net at its full rate. Those figures rank the trials; they are not the
sign-off figure, which was about 1.45 times the clock group here in r16.

.. list-table::
   :header-rows: 1

   * - trial
     - tree options
     - latency (ps)
     - largest slew at a register (ps)
     - clock group (mW)
     - all cells (mW)
   * - base
     - as release 1.1
     - 2,746 to 2,821
     - 95.0
     - 30.2
     - 548
   * - A
     - ``-sink_clustering_buffer sg13g2_buf_4``
     - 2,194 to 2,281
     - 108.9
     - 25.0
     - 541
   * - B
     - ``-load_ratio 1.0``
     - 2,556 to 2,645
     - 154.0
     - 26.8
     - 540
   * - D
     - A and B
     - 2,577 to 2,671
     - 137.7
     - 24.8
     - 540
   * - E
     - ``-sink_clustering_buffer sg13g2_buf_2``
     - 2,362 to 2,462
     - 179.6
     - 21.8
     - 536
   * - F
     - A and ``-tree_buf sg13g2_buf_8``
     - 3,094 to 3,239
     - 95.3
     - 27.1
     - 541
   * - G
     - A and ``-sink_clustering_max_diameter 40``
     - 2,833 to 2,911
     - 74.4
     - 37.1
     - 551
   * - I
     - leaf buffers buf_2 or buf_4
     - 2,383 to 2,493
     - 96.2
     - 26.0
     - 542
   * - J
     - E and ``-max_sink_slew 0.14``
     - 3,207 to 3,281
     - 121.3
     - 26.2
     - 540
   * - H
     - A and power recovery after setup repair
     - 2,194 to 2,281
     - 108.9
     - 25.0
     - 538

Smaller leaf buffers cut the tree's own internal power, since the leaf
buffers are most of its cells. buf_4 leaves (A) took 5.2 mW off the clock
group and 0.5 ns off the latency, with the slew at a register at 109 ps.
buf_2 leaves (E) took 8.4 mW, but with 180 ps of slew at the tree stage.
Release 1.1 read 95 ps here and 103 ps at sign-off's typical corner after
routing, so E would come close to the limit of 150 ps, and relaxing the
slew aim (B, D, J) or forbidding buf_16 (F) saved less. Tighter clusters
(G) added wire and cost power. Power recovery (H), run after the setup
repair with the same 0.15 ns setup margin, took another 3 mW off the other
cells.

H was then routed and put through the ECO stage: worst setup +0.208 ns at
the slow corner and worst hold +0.104 ns at the fast one by the flow's own
extraction (the base trial read +0.143 and +0.123 ns), no router
violation and no antenna violation. A, with power recovery, went into the
flow (flow/settings.tcl). The spare flip-flops' clock pins are tied low
from the same change (flow/cts.tcl), which takes 432 sinks off the tree.

Not done: the trials were not signed off one by one; the first sign-off
power figure of the combined change is in r19.
