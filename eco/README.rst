=====================
Functional ECO 1
=====================

Release 1.0 is frozen at its base layers, so functional changes after it are
made on the spare cells with metal and via changes only. Each such change is
a patch in this folder, applied by make to a copy of the frozen RTL, model,
bench cases and testbench under build/. The files outside this folder stay
as release 1.0 has them, so that ``make`` still rebuilds release 1.0's
database byte for byte.

ECO 1: flagged bins leave erased
================================

The demapper gives no weight to a bin that a tracker is cancelling, because
the residue of the cancelled carrier stays in that bin. From release 1.1 on,
``out_erasure`` is 1 for every bin whose ``out_ingress`` is 1, as well as in
the cases of release 1.0 (hit frame, erased frame, deviation).

eco1.patch changes:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - rtl/ins_output.sv
     - ``out_erasure`` takes ``stage[1].valid & (stage[1].erasure | flag)``,
       the flag that ``out_ingress`` takes too
   * - model/ins_model.py
     - bit 45 of each output record is erasure or ingress; the frame's own
       erasure result is unchanged, because nothing but the port sees it
   * - model/test_model.py
     - a silent frame with one tracker on bin 300 must give that bin
       erasure and ingress, and every other bin neither
   * - tests/cases/\*/expect.hex
     - regenerated from the patched model: 52 records change, each from
       erasure 0 to 1 with ingress 1
   * - tb/ins_tb.sv
     - every valid bin with ``out_ingress`` 1 and ``out_erasure`` 0 fails the
       run, in every test

The testbench names its case folder by plusarg, so the patched design
description gives every bench run ``+cases=`` with the copy's folder
(scripts/eco_design.py).

The ECO
=======

``make eco1`` applies the patch to build/eco1/src, synthesizes the patched
RTL, compares the changed register's input cone with release 1.0's final
netlist (scripts/eco_cones.py, build/eco1/cones.rpt), runs the ECO stage
(flow/eco1.tcl) on release 1.0's final database, and merges the ECO's GDS
and writes its views. The cone comparison finds that the fan-in of
``u_output.out_erasure`` is its frozen cone joined with the frozen cone of
``u_output.out_ingress``, so the edit is an OR of the two registers' frozen
input nets. The stage finds both nets and their drivers in the database,
takes the nearest free ``sg13g2_buf_4`` spare to the ingress net's driver and
the nearest free ``sg13g2_mux2_2`` spare to the erasure register, and wires
the mux as an OR (select and one data input on the register's old input,
the other data input on the buffered ingress net). No cell is added, moved
or resized, and only the nets whose pins change are routed again. The GDS
merge (flow/gds.py) then fills every layer again from the ECO's DEF. The
fill of each layer depends only on that layer's own shapes (NWell for the
Activ and GatPoly fill) and on the cell or SRAM outlines, so on every layer
that the ECO leaves alone it comes out equal to release 1.0's, which
``make eco1-compare`` checks layer by layer.

The ECO is signed off with signoff/ins_eco1.toml, which names the patched
copy as the design and freezes release 1.0's ports, pins, outline,
placement, clock tree, base layers and top metals. ``make eco1-checks``
runs the project's own checks on the ECO's layout, and ``make signoff``
runs both releases' sign-off in turn. ``make equiv-eco1`` proves the ECO's
routed netlist equal to the patched RTL. The equivalence checker's search on
it needs hints beyond the synthesis stages to end reliably (tools/README.rst),
and a later ECO, whose netlist differs, needs its own.
