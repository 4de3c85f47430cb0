=========================================================
r10: setup margin, reset trees and the kit's extra rules
=========================================================

Run r08 left 24 ps of setup at the slow corner, with 118 endpoints under
0.15 ns in ``func`` and ``bist``. About 105 of them were SRAM read captures:
the read data leaves the macro 6.8 to 6.9 ns after its clock at the slow
corner, and timing-driven placement had pulled many capture flops towards
their loads, up to 1.1 mm from the macro pin (``u_stats.u_bank3.u_mv``'s
``rdata[30]``, for example, with two ``inv_8`` on the way). The paths out of
those flops had 0.7 ns or more to spare.

Each trial below was built from synthesis with the flow of its row and timed
by the sign-off tool alone (``signoff run signoff/ins.toml --only slack``,
its own extraction, slow corner, each mode). All trials start from the same
netlist, which is byte for byte the one of r08.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst setup (ns)
     - worst endpoint
     - hold (ns)
   * - r08
     - as signed off
     - +0.024
     - SRAM read captures
     - +0.104
   * - 1
     - capture flops held at their macro pins through global placement
     - +0.006
     - core reset recovery, 7 ns of single buffers
     - +0.109
   * - 2
     - reset trees rebuilt, capture clock two buffers late, setup margin
       0.15 ns at the tree and 0.2 ns in the ECO stage
     - +0.061
     - ``u_symbuf.u_bank0`` macro ``B_MEN``
     - +0.110
   * - 3
     - the LEF's cut resistances for the flow's extraction
     - +0.060
     - the same
     - +0.110
   * - 4
     - the weak gates on the two worst paths upsized in the ECO stage
     - +0.110
     - ``u_symbuf.u_bank3.rd_data[28]``
     - +0.110
   * - 5
     - the same upsizing in the routing stage's repair
     - +0.108
     - ``u_symbuf.u_bank3.rd_data[28]``
     - +0.110

Trial 1 cleared the read captures: with the flops under their pins only 7
endpoints stayed under 0.15 ns. It brought to light a fault that had been
there all along. Timing-driven placement mends recovery paths by stringing
single buffers along the reset net one flop at a time, and the core reset
had reached 60 buffers and 7 ns. The placement stage now takes those buffers
out, lets the electrical repair build a fanout tree, and holds the reset
nets out of timing repair until placement ends; recovery then has 0.8 ns or
more. The capture flops get their clock two buffers after the tree's leaf,
about 0.25 ns, because their read data arrives last and the paths out of
them have the slack.

The remaining endpoint, the symbol buffer's ``B_MEN``, reads 0.15 ns slower
in sign-off's extraction than in the flow's: single-strength gates drive
0.1 to 0.2 pF there, and the flow's setup repair, margin and all, does not see
it. Giving the flow's extraction the LEF's cut resistances (the database held
the tenth that the placement estimates use) changed nothing on that path.

A scripted upsizing of the gates on the worst path to each of the two named
endpoints (``B_MEN`` and ``out_i[12]``) gave +0.110 ns when run in the ECO
stage (trial 4), but the filler pass after routing then left four runs of
fill where decap fits, and the final-layout check failed. Run in the routing
stage's repair, ahead of the last filler pass (trial 5), it passed that check
and gave +0.108 ns. The CI run on trial 5 (commit 5341dba, the sign-off
tool's layout checks) then failed two checks that the slack check does not
make::

    FAIL  parasitics   0 of 3 items passed
      fail slow_1p08V_125C: 1 of 158590 loaded nets have no or partial
      parasitics (unrouted or open?): _104024_
    FAIL  electrical   26 of 28 items passed
      fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst
      rebuffer19356/Y 366.1 fF (at most 300), rebuffer1604/X 340.6 fF

The upsizing was taken out first (commit d9d6f0d), on the reading that it
had caused both faults, and the release run (r11) took trial 3. That run
failed the same two checks on the same net and the same two drivers, so the
upsizing was not their cause: they come from the changes of trials 1 and 2
(capture flops held at the macro pins, the rebuilt reset trees, or the
margins). ``rebuffer19356`` and ``rebuffer1604`` drive scan-enable pins,
a network that is held constant in the functional mode, where the flow
repairs, and is free only in shift mode. The open net ``_104024_`` joins
five pins of logic cells. Neither cause was found in the time left, so the
layout flow was set back to that of r08 (commit ac6adce), and main builds
the r08 layout again.

The setup margin of main therefore stays **+0.024 ns** at the slow corner.
The trials show what the layout can give once the two faults are mended:
+0.060 ns with trial 3, set by one path (``u_fft.f_first`` to the
``B_MEN`` pin of ``u_symbuf.u_bank0``), and +0.108 ns with trial 5, where
that path and ``out_i[12]`` get larger gates and the ``u_symbuf.u_bank3``
read captures are left, at the SRAM's 6.9 ns from clock to output.

The kit's extra DRC rules
=========================

The sign-off configuration runs the main deck only. The extra rules ran once,
outside CI, on the merged GDS of r08 with ``signoff run
signoff/ins_drc_extra.toml --only drc``, which differs from the sign-off
configuration only in ``extra_rules = true``. They took 7,446 s on one core.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cause
   * - M2Fil.a1 (Metal2 fill width 1.00 um)
     - 301,173
     - fill pieces opened to 0.4 um only
   * - M2Fil.b (Metal2 fill space 0.42 um)
     - 3,840
     - pieces of neighbouring tiles meeting at a jog
   * - M3Fil.a1
     - 139,288
     - as Metal2
   * - M3Fil.b
     - 953
     - as Metal2
   * - M4Fil.a1
     - 86,231
     - as Metal2
   * - M4Fil.b
     - 91
     - as Metal2

Every marker lies in the block's own Metal2 to Metal4 fill; the wires, cells
and every other extra rule passed. The fill generator (flow/gds.py) now opens
the pieces to 1.0 um and takes out every piece that a width or space check on
the whole layer still flags (3,697 on Metal2, 1,050 on Metal3, 140 on Metal4
on the trial 2 layout). Metal2 to Metal4 then hold 40.1%, 41.2% and 45.5%,
against the 35% minimum. The extra rules were **not** run again on the final
GDS: the run takes about two hours on one core and did not fit beside the
release run, which has to run alone. The release run (r11) ran the main
deck, density included, on the GDS of trial 3 with the new fill.

CI time
=======

CI ran its steps one after another in 48 minutes (2,879 s). The slowest step,
the sign-off tool's layout checks, is 33 minutes on its own, most of it the
routing check's nine tiles. scripts/ci.sh now runs two chains side by side:
the sign-off tool's RTL checks with the model tests, and the layout with the
checks that read it, where the early constraint check runs beside the routing
and the netlist checks beside the sign-off layout checks.

.. list-table::
   :header-rows: 1

   * - step
     - before (s)
     - after (s)
   * - model-test
     - 1
     - 2
   * - vectors-check
     - 2
     - 2
   * - signoff-ci
     - 422
     - 675
   * - place
     - 62
     - 57
   * - floorplan-check
     - 3
     - 2
   * - early
     - 177
     - 533
   * - eco
     - 177
     - 238
   * - final-check
     - 11
     - 18
   * - signoff-layout
     - 1,981
     - 2,035 (failed)
   * - equiv-final
     - 32
     - 46
   * - gate-checks-final
     - 11
     - 12
   * - whole run (wall)
     - 2,879
     - 2,627

The after column is the CI run on commit 5341dba, from a clean clone with an
empty HOME on this machine. Its sign-off layout step failed on that commit's
layout (the two checks above); the step's time is that of a whole run of it.
Steps that share the machine run longer than alone: the early constraint
check took 533 s beside the routing against 177 s alone, and the sign-off
tool's RTL checks 675 s on 4 jobs against 422 s on 8. The whole run took 44
minutes against 48. The sign-off layout step alone is 33 to 34 minutes, and
it waits for the early check in this arrangement, so CI cannot reach the
30-minute aim without a shorter routing check. Starting the sign-off layout
step as soon as the ECO stage ends, beside the early check, would take off
about 5 minutes more; that arrangement was not run.

A second CI run, on commit ca2548a (the r08 layout again), passed all 11
steps in 3,055 s. The machine was not idle then (views, clock and extraction
sessions ran beside it for about 8 minutes), and its sign-off layout step
took 2,456 s.
