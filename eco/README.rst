=================
Metal-only ECOs
=================

Once a release is frozen at its base layers, a functional or timing change
can still go in on the spare cells with metal and via changes only. Release
1.1 was made that way from release 1.0 (ECO 1: every bin with
``out_ingress`` leaves with ``out_erasure``). From release 2.0 on, ECO 1's
function is in the RTL, and ECO 1's patch, stage, configuration and
equivalence hints stay at the release 1.1 commit fc069ce, which rebuilds both
releases (doc/release.rst). Release 2.1 was ECO 2 on release 2.0, described
below. Releases 2.2 and 2.3 are new full-layer layouts that hold ECO 2's
constraints in constraints/ and need none of its spares, and this folder
keeps the method for the next ECO.

ECO 2: the resets' removal in scan shift
========================================

In shift mode the three reset ports are ``tck`` inputs, and release 2.0's
constraints cut their hold side and bound them with ``set_max_delay``, so
neither the flow nor sign-off timed their removal there. On the 2.0 layout
the project's exceptions report found the removal of ``rst_n`` and
``ring_rst_n`` at the first synchronizer stages short by up to 0.052 and
0.086 ns at the fast corner (runs/r21_eco2.rst gives the paths).

ECO 2 had two parts, which stay in the tree for the record:

* eco2_constraints.patch, applied to a copy of release 2.0's constraints. In
  shift mode the resets take the budget of ``scan_en`` (0 to 50% of the
  ``tck`` period after its edge) with no bound and no hold cut, so that
  recovery and removal are timed at every flop they reach. constraints/ has
  held it since release 2.2, so the flow itself now repairs those paths.
* flow/eco2.tcl with flow/eco2_settings.tcl, the stage on release 2.0's
  final database, with its sign-off configuration signoff/ins_eco2.toml and
  its views in views/eco2/. For each synchronizer it took the nearest free
  spares of the listed masters, chained them on the net that feeds the
  first stage, and moved the listed stages' reset pins to the end of the
  chain.

They are outside the build and CI now. They run at the release 2.1 commit
27f3afd, where ``make signoff SIGNOFF_ARGS=--release`` rebuilds release 2.0,
signs it off, then builds ECO 2 on its database and signs it off as release
2.1 (doc/release.rst).

Making an ECO
=============

We change the RTL, the model and the bench cases first, on a branch of the
release commit, so that the model's cases and the bench describe the new
function. The final database of the release is rebuilt by ``make gds``; it
comes out byte for byte as released.

1. Synthesize the changed RTL into a folder of its own (``make synth
   BUILD_DIR=build/eco``) and compare the changed registers' fan-in cones
   with the release's final netlist::

     python3 scripts/eco_cones.py build/ins/6_final.v build/eco/1_synth.v \
       --register 'u_output.out_erasure*' --lib SLOW.lib ... --out build/eco/cones.rpt

   The report says, for each changed register, whether its new cone is a
   frozen cone, a frozen cone joined with another, or something new. Only
   the first two can be built from a few spare gates.

2. Write the ECO's stage as a layout script on ``build/ins/6_final.odb``. It
   sources flow/eco_spares.tcl, finds the cone's nets and drivers with
   ``eco_net`` and ``eco_driver``, takes the nearest free spare of each
   master with ``eco_spare``, lifts the spare's dont_touch, wires it, and
   routes only the nets whose pins changed (``global_route
   -start_incremental`` before the edit, ``-end_incremental`` and
   ``detailed_route`` after it). It must add, remove, move and resize no
   cell, and it writes build/eco/6_final.{odb,def,v,sdc} and a list of the
   rerouted nets, one ``net NAME`` line each, in build/eco/eco_edit.rpt.

3. Merge the GDS (``make gds BUILD_DIR=build/eco -o build/eco/6_final.def``)
   and compare both layouts with ``make eco-compare``: scripts/def_compare.py
   checks that only the listed nets changed and no cell moved, and
   scripts/gds_compare.py that every layer outside ECO_LAYERS is equal
   shape for shape. The fill depends on each layer's own shapes and on the
   cell outlines only, so it stays equal on every layer that the ECO leaves
   alone.

Proving it
==========

The ECO's sign-off configuration is a copy of signoff/ins.toml whose design
and files name the ECO's folder and which also includes
signoff/eco_frozen.toml. That file freezes the release's ports, pins, pin
order, outline, placement, clock tree, base layers and top metals, and sets
goals of zero cells added, removed, moved and resized. The sign-off tool then
judges the ECO like a release, and the project's own checks (``make
final-check gate-checks-final clock-report`` with ``BUILD_DIR=build/eco``)
run on its layout.

The equivalence checker proves the ECO's routed netlist equal to the changed
RTL as for a release (tools/README.rst). Its search on a patched netlist
may need hints beyond the synthesis stages to end: ECO 1's proof ended in
one to two minutes with a passing run's register guesses, and gave no
verdict in 50 minutes without them (run r16).

Release 1.1 changed eight masks (Via1 to Via4 and Metal2 to Metal5). Holding
the changed nets under Metal3 would have kept four more, but the router then
rerouted the whole block, so a later ECO should try it only with the other
nets' wires held (the sign-off tool's closing notes give a way).
