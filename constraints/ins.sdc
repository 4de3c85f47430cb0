# Coelacanth-INS constraints, shared by the mode files that set ins_mode

if {![info exists ins_mode]} {
  set ins_mode func
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clocks
set clk_period 7.692
set ring_period 40.0
set tck_period 50.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# In scan mode both root muxes pass tck. The copies are created only once the
# tree is built, because the tree builder stops on a clock defined on a mux
# output (CTS-0114), and before that tck reaches the flops through the muxes.
if {$ins_mode eq "shift" && $::clock_tree_built} {
  create_generated_clock -name tck_core -source [get_ports tck] -master_clock tck -combinational \
    [get_pins -of_objects [get_cells u_core_clock_mux*] -filter "direction == output"]
  create_generated_clock -name tck_ring -source [get_ports tck] -master_clock tck -combinational \
    [get_pins -of_objects [get_cells u_ring_clock_mux*] -filter "direction == output"]
}

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Modes
# scan_mode selects the functional clocks and the reset synchronizers outside
# scan mode, so tck reaches only the TAP there. In scan mode scan_en stays
# free, so that both shift and capture are timed.
if {$ins_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# The BIST select is bit EN of the command bus (BIST_EN in ins_pkg), which
# leaves the sequencer from the flop u_mbist.bist_cmd[0]. A layout read from
# DEF keeps the escapes in that name, so the flop is matched without them.
# Case analysis stops at flops, so the collars' registered copies that drive
# the macros' *_BIST_EN pins are held at 1 as well, found by those pins.
if {$ins_mode eq "bist"} {
  set bist_select {}
  foreach cell [get_cells {u_mbist.bist_cmd*}] {
    if {[string match {u_mbist.bist_cmd\[0\]*} [string map {\\ {}} [get_full_name $cell]]]} {
      lappend bist_select {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set_case_analysis 1 $bist_select
  set macro_bist_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *BIST_EN"]
  set collar_bist_enables [get_pins -of_objects [get_nets -of_objects $macro_bist_enables] -filter "direction == output"]
  set_case_analysis 1 $collar_bist_enables
}

# Port drivers and loads. The block's timing model is written without the
# drivers, because it would count their delay into every arc from a port.
if {![info exists ::ins_timing_model]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk tck rst_n ring_rst_n trst_n}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {in_* ring_in_* tms tdi scan_en scan_mode scan_in[*]}]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample input and bin output on clk
set clk_ref [at_mean_arrival clk]
set_input_delay {*}$clk_ref -max 3.1 [get_ports {in_i[*] in_q[*] in_valid in_sym_start}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {in_i[*] in_q[*] in_valid in_sym_start}]
set_output_delay {*}$clk_ref -max 3.5 [get_ports {out_*}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {out_*}]

# Register ring on ring_clk, half a period each side
set ring_ref [at_mean_arrival ring_clk]
set_input_delay {*}$ring_ref -max [expr {0.5 * $ring_period}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_ref -max [expr {0.5 * $ring_period}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# TAP and scan on tck; tdo leaves on the rising edge and the chip's TAP
# retimes it on the falling one
set tck_ref [at_mean_arrival tck]
set_input_delay {*}$tck_ref -max [expr {0.5 * $tck_period}] [get_ports {tms tdi scan_en scan_mode scan_in[*]}]
set_input_delay {*}$tck_ref -min 0.0 [get_ports {tms tdi scan_en scan_mode scan_in[*]}]
set_output_delay {*}$tck_ref -max [expr {0.5 * $tck_period}] [get_ports {tdo scan_out[*]}]
set_output_delay {*}$tck_ref -min 0.0 [get_ports {tdo scan_out[*]}]

# Resets
# Outside scan mode each reset is asserted asynchronously, so it keeps a bound
# from its port in place of a hold check. In scan mode the synchronizers are
# bypassed, the ports reach every flop of their domain on tck, and the tester
# drives them like scan_en, so they take that budget and are timed for
# recovery and removal at each flop.
if {$ins_mode eq "shift"} {
  set_input_delay {*}$tck_ref -max [expr {0.5 * $tck_period}] [get_ports {rst_n ring_rst_n trst_n}]
  set_input_delay {*}$tck_ref -min 0.0 [get_ports {rst_n ring_rst_n trst_n}]
} else {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
  set_input_delay -clock tck 0.0 [get_ports trst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay [expr {0.5 * $ring_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
  set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]
}

# Crossings
# The three clocks are asynchronous. Control bits cross through two-flop
# synchronizers and their data is held while they are in flight, so each
# direction gets a bound of the faster clock's period and no hold check.
set tck_clocks [get_clocks tck]
if {$ins_mode eq "shift" && $::clock_tree_built} {
  set tck_clocks [get_clocks {tck tck_core tck_ring}]
}
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $tck_clocks
set_max_delay $clk_period -ignore_clock_latency -from $tck_clocks -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -to $tck_clocks
set_max_delay $ring_period -ignore_clock_latency -from $tck_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to $tck_clocks
set_false_path -hold -from $tck_clocks -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to $tck_clocks
set_false_path -hold -from $tck_clocks -to [get_clocks ring_clk]
