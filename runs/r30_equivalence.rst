=====================================================================
r30: the routed netlist's equivalence proof in two links, and CI
=====================================================================

CI's run of commit 2f0f5ba failed one of its 17 steps: the proof of the
routed netlist against the RTL, which ran after every other step, ended
without a verdict; the run took 3,946 s. A clean clone of b6cea73 had
ended the same way beside the sign-off checks (r29: 34 compare points of
``u_window.prod_i`` undecided at the 3,000 s budget), while a clean clone
of 4d0e7e4 proved the same netlist in 80 s. The search is not repeatable
on the same inputs.

All trials below ran on release 2.3's build from r29's release run
(``6_final.def`` 7454a931..., ``6_final.v`` bd58b749...,
``1_synth.v`` ffc2c29a...), with the proof's settings as committed: mode
replace, registers free, ``scan_en`` and ``scan_mode`` held at 0, the scan
outputs left out, 8 threads. The layout is unchanged, so the picture is
r28's.

.. image:: ../doc/img/ins_units_r28.png
   :width: 100%

Trials
======

.. list-table::
   :header-rows: 1

   * - proof
     - runs
     - result
   * - routed netlist against the RTL, synthesis stages as hints (the
       proof of 2f0f5ba)
     - 2, alone on the machine
     - no verdict after 360 s and after 300 s; both stopped there
   * - synthesized netlist against the RTL, synthesis stages as hints
       (``make equiv``)
     - 11 (one beside the trial above, one beside a CI run)
     - equal in 31 to 40 s in all 11
   * - routed netlist against the synthesized netlist, no hints
     - 4 (one on 6 threads beside the first trial)
     - equal in 6 s in all 4
   * - routed netlist with ``out_i[0]``'s output buffer fed from the net
       that feeds ``out_i[1]``'s, against the synthesized netlist
       (``make equiv-final-mutant``)
     - 1
     - no answer (exit 2) in 51 s: does not pass
   * - routed netlist with one and2 (instance ``_130007_``) made an or2,
       against the synthesized netlist
     - 1
     - no answer (exit 2) in 13 s: does not pass

A twelfth run of the synthesized netlist's proof was left out of the
count: its script was rewritten while it ran, and its exit status is the
rewrite's, though its log ends with a proof.

The hints are the synthesis stages, which describe the synthesized netlist;
the routed one differs from it by repair, scan and the ECO stage. Why the
search on the multiplier ends within two minutes in some runs and stalls in
others was not found; the runs differ in nothing that the job sets. In
the chain, the hints fit the synthesized netlist exactly, and the routed
netlist keeps the synthesized one's structure apart from buffers, sizes,
the scan flops and the ECO stage's cells. Both links claim that each power-up of the
candidate acts as one of the golden, under the same held inputs and the
same ports, so the routed netlist is proved against the RTL.

``make equiv-final`` now runs ``make equiv`` and then the second link;
``make equiv-place`` takes the same chain for the placed netlist (not run
in r30).

Results
=======

Both links end equal, with 19 macros compared at their pins. The gate link
leaves out the routed netlist's 211,684 fill and decap cells (74,032 and
137,652), which have no pin but supplies, and lets off its 20 antenna
diodes (sg13g2_antennanp), which only load a net. On the bad input the
gate link finds no relation between the registers and ends with no answer.
tools/README.rst holds the log excerpts.

CI
==

A clean clone of commit 6d34eb0 (the chain, before this record) ran
``.ci/run`` with an empty home folder and CI=true, alone on the machine:
17 of 17 steps passed in 1,031 s. The rebuilt ``6_final.def``,
``6_final.v`` and ``1_synth.v`` are byte for byte those of r29. Step times
(build/ci/times.txt)::

  signoff-ci          PASS  724
  early               PASS  536
  eco                 PASS  170
  signoff-layout-ci   PASS  771
  equiv-final         PASS   43   (the RTL link about 36 s, the gate link 7 s, by the logs' time stamps)
  gate-checks-final   PASS   13
  total                     1031

``make equiv-final-mutant`` on that clone's build ended in 65 s with
"the proof does not pass on the bad input (exit 2)". Its case statement run
by hand on the routed netlist without the mutation (exit 0) printed
"equiv-final-mutant: FAIL, exit 0 on the bad input", so the target fails
when the proof passes.

Open
====

* The direct proof of the routed netlist against the RTL is still not
  repeatable; CI no longer runs it.
* On the two bad inputs the proof gives no answer (exit 2), not a
  difference (exit 1): with registers free and no reset named it finds no
  relation between the registers. The check does not pass on them, but
  it does not point at the fault.
