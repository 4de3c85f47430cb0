=========================
r05: first routed layout
=========================

``make gds`` on commit 178e88d with the clock tree, routing, ECO and GDS
stages (flow/cts.tcl, flow/route.tcl, flow/finish.tcl, flow/eco.tcl,
flow/gds.py). Trials 1 to 5 ran on the netlist of 96c41d2, and trial 6
on that of 178e88d, whose RTL differs in the ring node and the two-port
SRAM wrapper. The figures are those of build/ins, which repeats trial 6
from synthesis with the same final DEF.

Clock trees and spares
  Spare cells go in before the tree, one group of 12 cells and 4 tie cells
  at the centroid of the logic in every 180 um tile, 1.9% of the cell area
  in all. The spare flops take the core clock so that the tree serves them,
  and the other spare cells are dont_touch. With 250 um tiles the
  farthest cell was 249 um from a group, so the tiles shrank and the groups
  with them.

  The trees are built for ``clk``, ``ring_clk`` and ``tck`` with clusters
  of 8 and a skew limit of 0.15 ns. The SRAM read paths missed setup by
  0.07 ns after routing, because the SRAM and its capture flop part high in
  the tree and the derates on 2.2 ns of latency cost more than the path's
  slack. The 1,044 flops that take SRAM read data now hang one ``buf_2``
  below their leaf buffer, and the paths after them are repaired with the
  rest::

    [INFO CTS-0901]  Latency 2214.8 - 2309.0 ps, skew 94.3 ps, largest slew at a register 111.4 ps
    SRAM capture flops: 1044 on 229 clock nets, clocked one buffer later
    spare cells: 2912 in 182 groups, 46231 um2
    spare cells: farthest logic cell 163.8 um from a group (limit 200)

Routing
  The first global route kept 49 tracks of overflow with adjustments of
  0.65 on Metal2 and 0.5 on Metal3. The congestion report put the rest in
  the 40 um channels between the macros of row M, where the nets between
  the bands cross on Metal2 and Metal4. Lower adjustments on Metal2 and
  Metal3 left 14 tracks there, and taking Metal4 down to 0.05 cleared them.

  Repair on the global routes read hold at +0.10 ns, but after detailed
  routing and extraction three ``scan_in`` retiming flops missed hold by up
  to 0.056 ns. The route stage therefore extracts after the first detailed
  route, repairs setup and hold once more, and routes the changed nets
  again.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow
     - DRC
     - setup, slow (ns)
     - hold (ns)
   * - 1
     - adjustments 0.65, 0.5, 0.15, 0.15
     - 49
     - not reached (filler gap)
     - 
     - 
   * - 2
     - 0.55, 0.45, 0.15, 0.15, one filler pass
     - 17
     - 0
     - -0.17 (global routes)
     - -0.17 (global routes)
   * - 3
     - 0.45, 0.4, repair on global routes
     - 14
     - 0
     - -0.078
     - -0.056
   * - 4
     - Metal4 at 0.05, repair after detailed route
     - 0
     - 0
     - -0.067
     - +0.11
   * - 5
     - SRAM capture flops one buffer later
     - 0
     - 0
     - +0.056
     - +0.111
   * - 6
     - shift-mode hold, spare tie nets renamed
     - 0
     - 0
     - +0.056
     - +0.111

Sign-off of trial 5
  The layout checks of the sign-off tool passed on trial 5 (placement,
  macros, grid, routing, antenna, electrical, corners, clocks), with setup
  at +0.118 ns on its own extraction. Two checks failed::

    fail hold/shift/fast_1p32V_m40C: -0.018821 ns (at least 0), scan_en to u_canceller.delay_q[2][2]$_DFF_PN0_/SCE; 15 of 55039 endpoints miss
    fail slow_1p08V_125C: 664 of 153746 loaded nets have no or partial parasitics (unrouted or open?): spare_0_0_tie_0, ...

  The flow timed only the functional mode, in which ``scan_en`` is held at
  0. The route stage now reads the shift constraints for one more hold
  repair after the functional one (267 buffers). The spare tie nets had the
  names of their tie cells, and only those nets lost their parasitics, so
  they are now named ``spare_X_Y_low_N``.

Sign-off of build/ins
  The same ten checks all pass on build/ins (34 min on 8 cores)::

    PASS  placement, antenna, grid, macros, electrical, parasitics, corners
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=2.4405e+06 wire_length_um=8.1445e+06 setup_slack_ns=0.11778 hold_slack_ns=0.11228

Results
  Timing is on extracted wires (the flow platform's extraction rules) in
  the functional mode, with the SDC read again after the tree::

    corner  setup (ns)  where                                   hold (ns)  where
    slow    +0.056      u_symbuf.u_bank2.a_dout_q[1]/D          +0.332     u_tap.u_ack_sync.stage[1]/D
    fast    +2.721      out_i[5]                                +0.111     u_tap.u_ack_sync.stage[1]/D

  .. list-table::
     :header-rows: 1

     * - figure
       - value
     * - cells, without fill and decap
       - 155,091 (2,981 clock buffers, 4,985 hold buffers, 2,912 spares, 21 diodes)
     * - cell area
       - 2.41 mm2, 62% of the core with the macros
     * - decap and fill cells
       - 164,690 and 63,623
     * - overflow at global route
       - 0
     * - router violations, antenna violations
       - 0, 0
     * - wire length
       - 8.19 m (Metal2 1.90, Metal3 2.87, Metal4 1.40, Metal5 2.02)
     * - slew, capacitance and fanout violations
       - none
     * - run time on 8 threads, synthesis to GDS
       - 5.6 min (clock tree 1 min, route 1.5 min, ECO 6 s, GDS 2.5 min)

GDS and fill
  flow/gds.py merges the kit's cells and SRAMs into 6_final.def with
  KLayout and fills each layer in 700 um tiles, on one grid for the die.
  Pieces of a fixed size left Metal2 at 26% and Metal3 at 30%, because in
  the rows their wires leave few wide gaps. Metal2 to Metal4 now take the
  free space itself, cut into pieces. With 4.5 um pieces and 0.5 um gaps
  Metal4 came to 59%, so the gaps were widened. Global densities of the GDS
  (the layer with its fill, over the die)::

    layer      density  of it fill   limits
    Activ      37.4%     1.8%        35 to 55%
    GatPoly    21.8%     0.7%        15% or more
    Metal1     39.3%     3.2%        35 to 60%
    Metal2     42.7%    25.8%        35 to 60%
    Metal3     44.0%    23.4%        35 to 60%
    Metal4     47.2%    27.4%        35 to 60%
    Metal5     37.4%    11.1%        35 to 60%
    TopMetal1  50.0%     0.0%        25 to 70%
    TopMetal2  32.7%    32.7%        25 to 70%

  The sign-off tool's DRC check passes on build/ins/6_final.gds (the kit's
  main rules and its density rules, 800 um windows included, 40 min)::

    PASS  drc          3 of 3 items passed, 2418 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

ECO stage
  flow/eco.tcl has no edits yet. A trial edit outside the repository, in
  which one spare buffer drove a spare inverter, routed its two nets again
  with no router violation in 16 s.

Not run
  LVS of the GDS, the kit's extra DRC rules, the static IR drop with the
  tree, the power, and the logic checks of the final netlist (equivalence
  with the spare flops and hold buffers in it, structure, crossings). The ``tck`` tree spreads from 0.77 to 2.84 ns. It passes the
  clock checks, but it is far from balanced.
