=========================
Power recovery for 2.0
=========================

Release 1.1 draws 382.3 mW at the peak workload (run r16), of which 194.5 mW
is the macros' share with every macro accessed in every cycle
(doc/power.rst). The standard cells and the clock tree take the other
187.8 mW, and 106.7 mW of that is in the 18,300 flip-flops. At 130 MHz a
flip-flop costs about 5.8 uW whether its output changes or not, because
almost all of it is the clock pin's internal power. The goal for 2.0 is
360 mW or less at the same workload, about 22 mW off the cells and the
clock tree.

Where the power goes
====================

The sign-off power check of r16 gives each instance's power on the
workload window, and its activity gives each flip-flop's clock and output
toggles. Sorted by register, 6,800 flip-flops (34 mW) have outputs that
toggle in fewer than 1% of the cycles of the window, and most of them are
clocked in every cycle. They sit in a few large register banks whose loads
are rare at the peak: a store written only during a frame's prefix, a
request list written only when a bin asks for a tracker, a threshold engine
whose registers each load once in its 13-step loop, and macro read
registers that capture data every cycle although the macro is read in one
cycle of eight or never outside the memory test.

These banks take a clock gate each, opened by the condition under which the
bank already loads. The table gives the share of each bank and the saving
we expect, which is the bank's flip-flop power times the fraction of
cycles with the gate shut. The clock buffers below the new gates stop as
well, which we estimate at a further 2 mW. The 27 new gates and 19 read
flags cost about 0.4 mW.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - flip-flops
     - power (mW, r16)
     - gate enable
     - open at the peak
     - saving (mW)
   * - G1
     - ``u_window.store``
     - 1,024
     - 5.30
     - ``tag_pre`` (a prefix sample arrives)
     - 0.6%
     - 5.2
   * - G2
     - ``u_alloc.list_bin``, ``list_power``
     - 688
     - 3.68
     - ``req_valid`` (a bin requests a tracker)
     - under 1%
     - 3.6
   * - G3
     - ``u_alloc.loop_bin``
     - 176
     - 0.93
     - ``pass_end`` (end of a statistics pass)
     - under 1%
     - 0.9
   * - G4
     - ``u_impulse`` threshold engine (``engine_*``, ``threshold_int``,
       ``floor_clipped``, ``head``, ``head_margin``, ``shift``,
       ``floor_min_full``)
     - 699
     - 3.67
     - ``step`` decoded: one gate for step 0, one for steps 0 to 8
       (``engine_product``, which step 0 clears), and one each for steps
       9, 10 and 11
     - 1 of 13 steps (9 of 13 for the product)
     - 3.2
   * - G5
     - port A read registers of the two-port macro wrappers
       (``a_dout_q``, 11 wrappers)
     - 336
     - 2.02
     - a port A read in the cycle before (memory test only)
     - never
     - 2.0
   * - G6
     - read registers of the one-port macro wrappers (``rdata``, the 8
       statistics macros)
     - 384
     - 2.14
     - a read in the cycle before, functional or memory test
     - 12% (``A_REN`` of the statistics macros in the window)
     - 1.9

Together that is about 16.4 mW net from the flip-flops and 2 mW from the
tree.
The rest of the goal comes from the layout: a clock tree with smaller
leaf buffers and no buf_16 where the fanout allows it, spare flip-flops
whose clock pins are tied off (432 of them, 2.5 mW, which an ECO can
connect to the nearest leaf net like any other input), and power recovery
by downsizing cells with slack after timing closure. Those change no RTL.

We leave out banks that are clocked every cycle but whose loads are
frequent at the peak (the FFT's shift registers, already gated by the
window tick, and the statistics pipeline), banks under 0.3 mW, and the
configuration registers (1.5 mW), whose write strobe comes through the
register request's synchronizer and would make the gate's enable a new
endpoint of the crossing.

How the gates are built
=======================

* Every new gate is an instance of the project's clock gate wrapper
  (``ins_clock_gate``, the latch-based gate of the kit), with its test
  enable on ``scan_en``, so that scan shift clocks every flip-flop behind
  it. The G5 and G6 gates take ``scan_en | scan_mode``, the scan enable that
  the macro read flops already have, so that those flops keep shifting in
  capture cycles as the specification requires. The instances are ``u_window.u_store_gate`` (G1),
  ``u_alloc.u_list_gate`` (G2), ``u_alloc.u_loop_gate`` (G3),
  ``u_impulse.u_snapshot_gate``, ``u_product_gate``, ``u_difference_gate``,
  ``u_update_gate`` and ``u_publish_gate`` (G4, steps 0, 1 to 8, 9, 10 and
  11), ``u_port_a_gate`` in each two-port wrapper (G5) and ``u_read_gate``
  in each one-port wrapper (G6).
* The enable comes from flip-flops of the core clock that are in the scan
  chains: a bank's existing load condition, or for G5 and G6 a new
  flip-flop that holds the read at the macro's pins (after the memory
  test's multiplexer) for one cycle. The enable has the whole cycle to reach
  the gate, less the gate's setup and the tree's delay below the gate.
* Like the gates already in the design, each enable is also true while the
  core reset is asserted, so that the flip-flops behind it take their reset
  values even from a start with the reset already low.
* The bank's own load condition stays in its always block. A gate that
  opens in a cycle without a load therefore changes nothing, and a gate that
  shuts in a cycle with a load loses that load.

Checks
======

The bench and the model are unchanged, since the function of 2.0 is that of
1.1. The new gates are also checked on their own: for each gate a run of the
bench with the gate held open and one with the gate shut a cycle early,
which the bench must catch or which are listed as survivors with a better
test (tests/power/README.rst).

Result
======

The record run of 2.0 (r19) drew 352.5 mW at the peak, 29.8 mW under
release 1.1: the clock network took 10.7 mW less and the registers 19.0 mW
less, close to the estimates above, while power recovery gave 0.1 mW
instead of about 3. The release run (r20) gave 352.49 mW. At the typical
workload the power fell from 230.1 to 200.0 mW (r19, and 200.04 mW on the
release layout in r20).
