==========================================
r11: release run of 1.0, failed and stopped
==========================================

The release run, ``make signoff SIGNOFF_ARGS=--release``, started from a
clean clone of commit 23701c6 with an empty build folder, at 17:01 on the
machine's clock. The form ``--release --record`` in one run was tried first
and refused by the sign-off tool before any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` rebuilt the layout from synthesis (trial 3 of r10), the GDS
with the new fill and every view, and the sign-off run began at about 17:11.
The committed LEF and Liberty models equalled the rebuilt ones
(``rebuilt``, 7 of 7). After 33 minutes two checks had failed, and the run
was stopped at 17:35, before the power, IR, DRC, LVS, gate simulation,
mutant, fault and record checks had reported, to free the machine for the CI
check of the fallback commit. The project's own checks that ``make signoff``
runs afterwards were therefore not run. The run was alone on the machine
until about 17:22; from then on the r08 layout was rebuilt and its views,
exceptions, clock trees and leakage were made beside it.

Report lines
============

From the run, up to the stop::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        17 of 17 items passed, 80 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  placement    3 of 3 items passed, 377 s
    PASS  crossings    19 of 19 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 459 s
    PASS  grid         7 of 7 items passed, 538 s
    FAIL  parasitics   0 of 3 items passed, 555 s
      fail slow_1p08V_125C: 1 of 158643 loaded nets have no or partial parasitics (unrouted or open?): _104024_
      fail typ_1p20V_25C: 1 of 158643 loaded nets have no or partial parasitics (unrouted or open?): _104024_
      fail fast_1p32V_m40C: 1 of 158643 loaded nets have no or partial parasitics (unrouted or open?): _104024_
    FAIL  electrical   26 of 28 items passed, 556 s
      fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst rebuffer19356/Y 366.1 fF (at most 300), rebuffer1604/X 340.5 fF (at most 300)
      fail capacitance/shift/typ_1p20V_25C: 2 pins over; worst rebuffer19356/Y 331.9 fF (at most 300), rebuffer1604/X 312 fF (at most 300)
    PASS  slack        60 of 60 items passed, 568 s
    PASS  corners      15 of 15 items passed, 568 s

The open net ``_104024_`` and the two scan-enable drivers over their limit in
shift mode are discussed in r10: they come from the closure changes of its
trials 1 and 2, not from the upsizing that had been suspected, and the
layout flow was set back to that of r08 (commit ac6adce). Release 1.0 has
therefore not been made, and main builds the r08 layout.

Views built by the run
======================

``make views-manifest`` in the run's checkout lists what it built. These
files belong to the failed layout and are not a release.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ins.gds
     - 217767440
     - ``ec4e66bfa0a743f355094ad775607fd8b29433cf434e504425b01dedf24dbb20``
   * - ins.lef
     - 81869
     - ``7d0a46d62b0368b51ac10cbedd9b7610a6697ed50578bb8eb6720c62af4daa4f``
   * - ins.v
     - 27566060
     - ``8e3d6a90e13428630c77fc95e4c4ec36af1b25da21250106d25695317c08b06d``
   * - ins_bist.sdc
     - 68234
     - ``e7298583798fb66a17a32c1555972c1e17eb972a128fac26f96f50815e1d99a5``
   * - ins_fast.lib
     - 492260
     - ``15c0255cf401f3966b309f9608722bbc4cf182f49efb5c63ede13b24c141e2be``
   * - ins_fast.spef
     - 238073483
     - ``77667d59e29bacfd03dfe511885dd5b16a1fda55a286f41451edffcbca57e329``
   * - ins_func.sdc
     - 66815
     - ``9a993c6b8a62c0d51f8806c01e10de0a1f07f96eb72a9a48cce8c2a3d28da536``
   * - ins_pg.v
     - 37726309
     - ``cc94dc532256357c801fa21b3f658a53af2cd074f4df5b850996aa134fe18526``
   * - ins_shift.sdc
     - 51968
     - ``d9efd98aac022863858bb5dd04de9ccddfd7438365cca1b9b8e154e9d00fd1e6``
   * - ins_shift_fast.lib
     - 496288
     - ``8f45876ce2c5c7de89af524235f9ede1c5f6412dbc95740177d474ce4f90fbdf``
   * - ins_shift_slow.lib
     - 473137
     - ``8f90bee7d00de555b0e5bb18a7d169096b9d12d8f15b6b50d67641de07e36395``
   * - ins_shift_typ.lib
     - 485068
     - ``5b930ed964048302bad1d3b2db5346bdb01085dde8b825d164be1680545b0f57``
   * - ins_slow.lib
     - 471818
     - ``658558b14264214290d2893593f7c6b896711f6e591c9e937fadf352fe90771e``
   * - ins_slow.spef
     - 238073483
     - ``e893a15c0898699e509d7f49184784673826801ff5a506710634a4864643da4d``
   * - ins_typ.lib
     - 488334
     - ``a795a9e1784b1fa40f1feedb893e53ac595d6e65fe998a3267758a209799db13``
   * - ins_typ.spef
     - 238073480
     - ``b84872f231af4cbb4c542477bafc1a70507bd2624b1d4d7fd035dab9faa58e84``
