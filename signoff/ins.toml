include = "signoff/ins.limits.toml"
design = "design.json"

[vars]
layout = "build/ins/6_final"
synth = "build/ins/1_synth.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# the main deck only, as a release of over 10,000 cells runs it
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/ins_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/ins_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/ins_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/ins_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/ins_sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the chip's six centerline taps per rail, at x = (2i+1) W/12 on the strap pair
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
# every macro accessed each cycle at the peak (doc/power.rst)
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 10.18
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 7.73
macro_mw.RM_IHPSG13_2P_256x16_c2_bm_bist = 4.24
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.40
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 5.50
sources.VDD = [["TopMetal1", 449.67, 700.0], ["TopMetal1", 1383.00, 700.0], ["TopMetal1", 2316.33, 700.0], ["TopMetal1", 3249.66, 700.0], ["TopMetal1", 4182.99, 700.0], ["TopMetal1", 5116.32, 700.0]]
sources.VSS = [["TopMetal1", 483.67, 700.0], ["TopMetal1", 1417.00, 700.0], ["TopMetal1", 2350.33, 700.0], ["TopMetal1", 3283.66, 700.0], ["TopMetal1", 4216.99, 700.0], ["TopMetal1", 5150.32, 700.0]]

# power recovery for 2.0: at most 360 mW at the peak workload, with the
# macro accounting above (doc/power_recovery.rst)
[[goal]]
figure = "power_mw"
max = 360.0

# scan is stitched in the layout flow; functional mode holds it off
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, retiming flops and lockup latches are added after the floorplan"

# Resets, through their synchronizers outside scan mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func", "bist"]
reason = "The core reset is asserted asynchronously and released through the two-flop synchronizer on clk. With scan_mode low the bypass mux passes the last stage, and the port reaches no other flop."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func", "bist"]
reason = "The ring reset is asserted asynchronously and released through the two-flop synchronizer on ring_clk. With scan_mode low the bypass mux passes the last stage, and the port reaches no other flop."

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset_sync.stage"]
modes = ["func", "bist"]
reason = "The TAP reset is asserted asynchronously and released through the two-flop synchronizer on tck. With scan_mode low the bypass mux passes the last stage, and the port reaches no other flop."

# Control bits
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.reg_req", "u_regs.reg_ack"]
reason = "Four-phase request and acknowledge between the ring node and the register file. Each is a flop's level and crosses through a two-flop synchronizer (u_regs.u_req_sync, u_ring.u_ack_sync). The acknowledge is inverted in front of its synchronizer so that the node reads it as high after a ring reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]"]
reason = "The core reset state enters the ring domain through u_ring.u_core_reset_sync, and the node refuses every access while it reads the core as in reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req", "u_mbist.start_ack", "u_mbist.done", "u_mbist.running", "u_mbist.refused"]
reason = "Memory test start handshake and status between the TAP and the sequencer. Each is a flop's level with its own two-flop synchronizer, and done, running and refused are levels that change only at a start and at the end of a test."

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_ring.reg_write", "u_ring.reg_addr", "u_ring.reg_wdata"]
reason = "Ring payload, loaded when the node raises the request and held until the core has seen the request low. The register file reads it only in the access cycle, which follows from u_regs.u_req_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata"]
to = ["u_ring.done_data"]
reason = "Read data, loaded with the acknowledge and held until the next access. It has no reset, so a core reset that clears the acknowledge leaves it still. The node takes it when u_ring.u_ack_sync shows the acknowledge high."

[[crossing]]
scheme = "qualified"
from = ["u_fft.u_delay*.u_collar.bist_fail", "u_symbuf.u_bank*.u_collar.bist_fail", "u_output.u_flags.u_collar.bist_fail", "u_stats.u_bank*.u_collar.bist_fail"]
to = ["u_tap.dr_shift", "u_tap.tdo"]
reason = "Sticky fail bits of the 19 collars, which stay still once the test is done. They have no reset and only a test start clears them, so a core reset leaves them still while done is on its way down. Capture-DR takes them only while u_tap.u_done_sync shows done and no start is in flight, and reads 0 otherwise."

# Scan output retiming
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out_retime_*"]
modes = ["func", "bist"]
reason = "Each scan_out retiming flop on tck samples the last flop of its chain, which runs on clk outside scan mode. The retiming flop drives only its scan_out port, which is read only in scan mode, and what it samples in the other modes is never used."

# Scan mode
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "In scan mode the reset synchronizers are bypassed and each reset port drives the flops of its domain directly, all of them on tck. The tester drives the resets like scan_en, from the tck edge to half a period after it, and the shift constraints time them against tck with recovery and removal at every flop."

[[crossing]]
scheme = "other"
from = ["in_i", "in_q", "in_valid", "in_sym_start", "ring_in_valid", "ring_in_data"]
modes = ["shift"]
reason = "In scan mode the root muxes put tck on the input stage and the ring node, and these ports become capture inputs that the tester sets before each tck edge. Their delays against clk and ring_clk keep the functional budget, and neither clock reaches a flop in this mode."

[[crossing]]
scheme = "other"
from = ["u_output.out_*", "u_ring.ring_out_*"]
to = ["out_*", "ring_out_*"]
modes = ["shift"]
reason = "In scan mode the output flops launch on tck and the tester strobes these ports after each capture. Their delays against clk and ring_clk keep the functional budget, and neither clock reaches a flop in this mode."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_in_lockup_*"]
reason = "Each scan_in retiming flop sits on the TAP's branch of tck, while its chain's first flop takes tck later through the root mux. The lockup latch between them is open while tck is low. The first flop therefore sees the bit half a cycle later, which meets hold across the two branches."

# committed hand-off views, built again by make views
[[rebuilt]]
committed = "views/ins.lef"
built = "build/ins/views/ins.lef"

[[rebuilt]]
committed = "views/ins_*.lib"
built = "build/ins/views/ins_*.lib"

# In shift mode the core and TAP resets take the budget of the other tck
# inputs, from the edge to half a period after it. The ring reset has it
# already as one of the ring pins.
[[timing.port]]
name = ["rst_n", "trst_n"]
modes = ["shift"]
input_pct = [0.0, 50.0]
