=============================================
r19: release 2.0's record run and its power
=============================================

This run signed off the 2.0 layout with the power recovery of
doc/power_recovery.rst in it (commit 1d4c79d: the 27 clock gates of
78cbde1, buf_4 leaf clusters, spare clocks tied low and power recovery of
be1f305, the pin table of 05d4035, the filler pass of 1d4c79d). ``make
signoff SIGNOFF_ARGS=--record`` in the working folder took 58 minutes and
renewed runs/signoff.csv::

    PASS  power        5 of 5 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 2081 s
    PASS  mutants      2 of 2 items passed, 2547 s
    PASS  rtl          7 of 7 items passed, 2647 s
    SIGNOFF PASS ins: 30 passed; not applicable: frozen, levels, faults, record

Power
=====

The peak power fell from 382.31 mW (release 1.1, r16) to 352.48 mW, under
the goal of 360 mW. The macros' share is unchanged, so all of the 29.8 mW
came off the cells and the clock tree.

.. list-table::
   :header-rows: 1

   * - group (sign-off's figures)
     - release 1.1, r16 (mW)
     - 2.0, this run (mW)
     - change (mW)
     - expected (mW)
   * - clock network
     - 43.90
     - 33.19
     - -10.71
     - about -9: smaller leaf buffers (r18, 5 to 7), the tree below the new
       gates (2), spare clocks (1)
   * - registers
     - 106.75
     - 87.75
     - -19.00
     - about -19: the six gated banks (16.4 net) and the spare flip-flops
       (2.5)
   * - combinational logic
     - 37.20
     - 37.08
     - -0.12
     - about -3 from power recovery (r18)
   * - macros, simulated
     - 32.17
     - 32.17
     - 0
     - 0
   * - macros, added for an access in every cycle
     - 162.29
     - 162.29
     - 0
     - 0
   * - peak power (``power_mw``)
     - 382.31
     - 352.48
     - -29.83
     - about -31

The gates and the tree did what was expected. Power recovery did not: the
combinational share fell by 0.1 mW, not 3. At the tree stage it took 3 mW
off the timer's default activities (r18), but the cells it downsized are
mostly on paths that toggle little at the peak, and the extra repair that
the routed layout needed took some of it back. The gates' own open shares
at the peak (``make gate-enable-checks``, workload run) were 0.41% for the
prefix store, 0.10% for the request list and the grant copy, 7.7% for each
step gate of the threshold engine and 69% for the product gate, 12.2% for
the statistics read registers and none outside reset for the port A
registers of the two-port macros.

At the typical workload (``make power-typical``, trackers locked and no
impulses, macros at their simulated accesses), the same layout draws 200.03
mW against 230.05 mW for release 1.1's layout (-13%). That figure is the
project's own and is not signed off.

The other figures against release 1.1 (r16): setup +0.096 ns (was +0.113),
hold +0.110 ns (+0.110), static drop 0.561% (0.622%), clock slew at a
register 97.7 ps (102.7), mutants 26 of 30 and 18 of 20 (28 and 18), lines
99.0% and branches 98.6%.

Setup below the aim
===================

The setup margin of +0.096 ns was under the 0.10 ns that the block keeps,
and ``make liberty-compare`` on this run's parasitics gave -0.043 ns with
the kit's Liberty, where it must stay at 0 or above::

    mode func corner slow liberty kit file sg13g2_stdcell_slow_1p08V_125C.lib setup -0.043 hold 0.327
    mode func corner slow liberty platform file sg13g2_stdcell_slow_1p08V_125C.lib setup 0.097 hold 0.329

Both are the memory test's compare in the symbol buffer's bank 1, from
``port_b_dd`` to ``bist_fail``. Its gates lie along 500 um, and a nand4 and
an o21ai, which the kit has in one size only, drive wires of 314 and 274 um
(69 and 70 fF in sign-off's extraction) with slews of 1.5 ns. The flow's
timing read the path at +0.42 ns, so neither its setup repair (margin 0.2
ns) nor the list of paths whose weak gates it upsizes reached it. The
routing stage's repair now takes that endpoint among those paths, and a
gate there that has no larger size gets a buf_4 after it where its slew is
over 0.8 ns (flow/eco_upsize.tcl): ten gates upsized, two buffers. On that
layout (268abe6), sign-off's parasitics, slack, corners, electrical and power
checks gave setup +0.218 ns, hold +0.110 ns and 352.49 mW, and
``make liberty-compare`` +0.069 ns with the kit's Liberty and +0.217 with
the platform's. That layout is release 2.0 (r20). runs/signoff.csv stays
the figures of this run, which lie within the record's bands of the
release run's.

Checks of the project's own
===========================

On this layout the floorplan, final-layout (after the filler pass of
1d4c79d), scan shift, memory test and four-state checks passed. The clock
tree report failed at first on the 364 spare flip-flops, whose clock pins
are now tied low; it leaves them out since 268abe6 and then passed.
``make exceptions-report`` fails on this layout: in shift mode the removal
check of the two reset synchronizers' first stage misses by 0.045 ns at the
typical and 0.052 ns at the fast corner (``rst_n``), and by 0.034 and 0.086
ns (``ring_rst_n``), where release 1.0 had +0.029 ns (r12). Their clocks
now arrive later in scan mode (``tck_core`` and ``tck_ring`` insertion up
to 0.6 ns longer with the buf_4 leaves). The reset is a static test-mode
input in scan, and the synchronizer's first stage is where a late release
is meant to settle, but the miss stands as it is: no delay was added to
those reset pins.

Mutants
=======

Sign-off's draw on the 2.0 RTL caught 26 of 30 and 18 of 20. Four of the
six survivors are r09's (bank 3's collar enable, ``REFUSED_COUNT``
saturation, tracker 0's ``busy`` and the symbol buffer's ``framed``), in
logic that 2.0 leaves unchanged. Two are new:

* 19: ``bist_men && bist_ren`` stuck at 1 in a one-port wrapper's read flag,
  which holds the new read gate open. It changes no output, so no bench run
  can catch it; the gate enable checks catch exactly this mutant
  (``G6_u_read_gate_open`` in ``make gate-enable-mutants``).
* 33: the ring clock mux's ``tck`` input stuck at 0. The draw moved onto
  this unchanged line with the edits elsewhere. It shows only in scan mode,
  which the bench never enters; the scan shift check on the final netlist
  shifts the ring-clock chain through that mux, but that check was not run
  on this mutant.

The gate enable checks' own 20 mutants (a gate held open and a gate shut a
cycle early at each of the ten sites) were all caught: the early ones by
the bench, the held-open ones by the checks alone.

Not run
=======

The kit's extra DRC rules were not run on the 2.0 GDS (about 2.5 hours).
The power breakdown by unit of this run was not written; the release run's
is in r20.
