# Layout settings for ins, by stage of the flow

# Design and kit
set design ins
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ins"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology LEF is the flow platform's copy, which sign-off reads as
# well: the kit's own names via rules that the platform's copy lacks, and a
# DEF whose vias name them cannot be read against it.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_names {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Floorplan. 5600 x 1400 um leaves 4.6 mm2 of core beside the macros and
# their keep-outs, which the placed cells (2.27 mm2 with scan flops and repair
# buffers) fill to 49%, with room for the clock tree and the hold buffers.
set die_width 5600.0
set die_height 1400.0
set core_margin 10.08
set site CoreSite
set row_height 3.78

# Macro rows, west to east, as {master instance} patterns. The instance
# pattern is matched against the wrapper's path, without the generate block
# and macro names inside it. A bar in the north row marks the gap that
# carries clk and rst_n at the middle of the north edge.
set row_north {
  {RM_IHPSG13_2P_512x32* *u_fft*1024_a*}
  {RM_IHPSG13_2P_512x32* *u_fft*1024_b*}
  {RM_IHPSG13_2P_512x32* *u_fft*512*}
  |
  {RM_IHPSG13_2P_256x32* *u_fft*256*}
  {RM_IHPSG13_2P_256x32* *u_fft*128*}
  {RM_IHPSG13_2P_256x32* *u_fft*64*}
}
set row_middle {
  {RM_IHPSG13_2P_256x16* *u_output*u_flags*}
  {RM_IHPSG13_1P_512x32* *u_stats*bank0*u_pp*}
  {RM_IHPSG13_1P_512x32* *u_stats*bank1*u_pp*}
  {RM_IHPSG13_2P_512x32* *u_symbuf*bank0*}
  {RM_IHPSG13_2P_512x32* *u_symbuf*bank1*}
  {RM_IHPSG13_2P_512x32* *u_symbuf*bank2*}
  {RM_IHPSG13_2P_512x32* *u_symbuf*bank3*}
}
set row_south {
  {RM_IHPSG13_1P_512x64* *u_stats*bank0*u_mv*}
  {RM_IHPSG13_1P_512x64* *u_stats*bank1*u_mv*}
  {RM_IHPSG13_1P_512x64* *u_stats*bank2*u_mv*}
  {RM_IHPSG13_1P_512x32* *u_stats*bank2*u_pp*}
  {RM_IHPSG13_1P_512x32* *u_stats*bank3*u_pp*}
  {RM_IHPSG13_1P_512x64* *u_stats*bank3*u_mv*}
}

# Row N hangs from the north edge and row S stands on the south edge. Row M
# is centred in x, and its bottom edge sits row_middle_y above the die's
# bottom, which splits the height between band A (above) and band B.
set row_middle_y 546.0
set row_south_x 700.0

# Keep-outs around each macro: its pin edge, and the other three edges. Two
# neighbours in a row stand two side halos apart.
set halo_pin 40.0
set halo_side 20.0

# Standard cells over the core that the macros and keep-outs leave
set cell_utilization {0.30 0.70}

# Pins by edge, and their layers
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set sample_pins {in_i[*] in_q[*] in_valid in_sym_start}
set clock_pins {clk rst_n}
set bin_pins {out_i[*] out_q[*] out_bin[*] out_erasure out_ingress out_valid}
set west_pins {ring_* tck tms tdi tdo trst_n scan_en scan_mode scan_in[*] scan_out[*]}

# Power grid
set rail_width 0.44
set strap_tm1_width 30.0
set strap_tm1_spacing 4.0
set strap_tm1_per_tap_pitch 8
set strap_m4_width 2.0
set strap_m5_width 4.0
set strap_m5_pitch [expr {10 * $row_height}]
set strap_m5_first_row 2
set macro_m5_width 3.0
set macro_m5_pitch 24.0
set supply_taps 6
set supply_volts 1.2
set ir_activity 0.2
set ir_typical_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Scan chains, stitched after global placement
set scan_chains 16

# Placement
set place_density 0.60
set place_seed 1

# Timing corners. Repairs look at both, setup binding at the slow one and
# hold mostly at the fast one.
set corners {slow fast}
set cell_lib_fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner_slow slow_1p08V_125C
set sram_corner_fast fast_1p32V_m55C

# Spare cells, one group in every tile of spare_pitch that holds logic, so
# that every cell has a group within spare_reach. Each group is a list of
# {master count}, about 250 um2 with its ties.
set spare_pitch 180.0
set spare_group {
  {sg13g2_dfrbpq_1 2}
  {sg13g2_nand2_2 2}
  {sg13g2_nor2_2 2}
  {sg13g2_inv_4 1}
  {sg13g2_buf_4 1}
  {sg13g2_mux2_2 1}
  {sg13g2_a21oi_2 1}
  {sg13g2_o21ai_1 1}
  {sg13g2_xor2_1 1}
}
set spare_tie_fanout 8
set spare_reach 200.0

# Clock tree. Clusters of 8 keep the leaves within the library's fanout
# limit. Hold is repaired to 0.1 ns everywhere, because the SRAM inputs lost
# up to that much from the tree to the routed layout.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_useful_skew 0.1

# The leaf clusters take sg13g2_buf_4, not the builder's buf_8 and buf_16:
# at the tree stage that cut the clock network's power by 17% and its
# latency by 0.5 ns, with the largest slew at a register at 109 ps, against
# the limit of 150 at the typical corner (r18). Power recovery then gives the
# setup slack above cts_setup_margin back in smaller cells. CTS_OPTIONS and
# POWER_RECOVERY in the environment replace these for a trial run.
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {-sink_clustering_buffer sg13g2_buf_4}}]
set power_recovery [expr {[info exists ::env(POWER_RECOVERY)] ? $::env(POWER_RECOVERY) : 100}]
set sram_capture_buffer sg13g2_buf_2
set sram_capture_stages 2
set hold_margin 0.1

# Electrical repair of the scan-enable tree in shift mode, in percent below
# the Liberty limits: the sign-off's slow corner scales the extracted
# capacitance by 1.12
set shift_cap_margin 15
set shift_slew_margin 10

# Setup is repaired to a margin at the tree and on the routed layout, because
# the sign-off's extraction read up to 0.08 ns worse than the flow's on long
# wires, and the block is to keep 0.1 ns at sign-off.
set cts_setup_margin 0.15

# Routing. Metal2 and Metal3 carry most of the pin access, so they give up
# the most capacity in global routing, which keeps detailed routing short.
# Metal4 keeps nearly all of its own for the nets that cross between the
# bands through the 40 um channels of row M, which overflowed at 0.15.
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.05 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Decap takes every gap of four sites or more, and fill cells the rest
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed layout: spare cell scripts, in order, then a setup
# repair whose margin covers the 12% more capacitance of the sign-off's
# slow corner and the 0.1 ns that the block keeps
set eco_edits {}
set eco_setup_margin 0.2

# Cells that the ECO moves, with their offsets in um, each with its reason
set eco_moves {}

# Endpoints whose worst paths get larger gates in the routing stage's repair,
# where the filler pass that follows can still put decap beside them
set eco_upsize_endpoints {u_symbuf.u_bank0.g_512x32.u_macro/B_MEN out_i[12]
  u_symbuf.u_bank1.u_collar.bist_fail$_DFFE_PP_/D}
# A gate on such a path that has no larger size (nand4, o21ai and a22oi come
# in one size) gets a buffer after it where its output's slew is over
# eco_buffer_slew. The memory test's compare in the symbol buffer's bank 1
# drove two 300 um wires from single-size gates, which sign-off read at
# +0.096 ns and the kit's Liberty at -0.043 ns (r19).
set eco_buffer_slew 0.8
set eco_buffer_cell sg13g2_buf_4

# Local overrides for trial runs
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
