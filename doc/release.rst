============
Release 1.0
============

Release 1.0 is to be Coelacanth-INS as the chip team takes it at tape-in
freeze. It has not been made yet. Its run, r11 (runs/r11_release.rst), was
made from a clean checkout of commit 23701c6 under the release bars, and
failed two checks: one net was left open (``parasitics``) and two
scan-enable drivers exceed 300 fF in shift mode (``electrical``). The layout
flow was then set back to that of run r08, which the whole sign-off passed,
so the views that ``make views`` builds at the present commit are those of
the r08 layout. Release 1.0 needs a layout with the closure changes of
runs/r10_closure.rst and both faults mended, and a release run that passes.

Contents
========

``make views`` builds the hand-off set from the final layout into
build/ins/views/, and ``make views-manifest`` lists every file with its size
and SHA-256, so that the chip team can check the files it receives. The
manifest of the release run's views is in its record. Only the LEF and the Liberty models are
committed (views/).

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - merged GDS, with metal, Activ and GatPoly fill
     - ins.gds
   * - abstract
     - ins.lef
   * - timing models, functional mode
     - ins_slow.lib, ins_typ.lib, ins_fast.lib
   * - timing models, shift mode
     - ins_shift_slow.lib, ins_shift_typ.lib, ins_shift_fast.lib
   * - final netlist, without and with supply pins
     - ins.v, ins_pg.v
   * - parasitics, one for each extraction corner of sign-off
     - ins_slow.spef, ins_typ.spef, ins_fast.spef
   * - constraints of each mode
     - ins_func.sdc, ins_shift.sdc, ins_bist.sdc
   * - sign-off record
     - runs/signoff.csv (run r08), the run record of the release

The integration notes (doc/integration.rst) give the pins, supply taps,
clocks, resets, scan, memory test, power, keep-out and what the views leave
out.

Known weaknesses
================

* Release 1.0 failed its run (r11): the closure layout left one net open
  and two scan-enable drivers over 300 fF in shift mode. The flow is back at
  r08's, so the setup margin stays +0.024 ns at the slow corner; the trials
  that reached +0.060 and +0.108 ns are in runs/r10_closure.rst.
* Four mutants survive (r09). Tracker 0's clock gate held open and
  ``REFUSED_COUNT`` saturation are caught only in the project's simulator,
  because the sign-off bench may not reach into the design. Bank 3's collar
  releasing its enables a cycle early and the symbol buffer's ``framed`` are
  shown unreachable by bench probes and by reading the RTL, not by a proof.
* The kit's extra DRC rules ran once, on the r08 GDS (r10). Every marker was
  in the block's own Metal2 to Metal4 fill, and the fill generator was fixed
  at the cause, but the extra rules were not run again.
* The layout flow times with the kit's standard cell Liberty (release 0.1.4)
  and sign-off with the flow platform's copy (0.1.3); with 0.1.4 the r08
  layout misses setup at the slow corner by 0.15 ns (doc/integration.rst).
* The reset ports' hold cut lies inside one clock in ``func`` and ``bist``.
  The exception report shows that it reaches only each port's own
  synchronizer and bypass mux, but no proof or bench assertion for it exists.
* The GDS carries TopMetal2 fill over the block while the LEF leaves that
  layer to the chip, and the 3 um keep-out was measured, not checked.
* The block is about 17% over the first planned size; the specification's
  sizing section now gives the measured 129,148 cells.
* The sign-off routing check skips some enclosure rules of the LEF and holds
  nets with a non-default rule to the LEF's spacing (its own notes in r08).
