# Routing: global route and repair, antennas, decap and fill, detailed route,
# and one more round of repair on extracted wires
source flow/settings.tcl
define_corners {*}$corners
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
foreach name $sram_names {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_slow}.lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_fast}.lib
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

# Global route
# global_route stops on overflow, and detailed routing must not start from
# one. The congestion report shows where.
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
report_wire_length -global_route -summary

# Repair on the global routes. The wires of changed nets are routed again
# when the incremental session ends, which stops on overflow as well.
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# Antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

source flow/finish.tcl
write_db $build_dir/5_1_grt.odb

# Detailed route
detailed_route -output_drc $build_dir/5_1_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"

# One round of repair on extracted wires. Hold at the ports and the SRAM
# inputs reads up to 0.15 ns worse than on the global routes. The fillers
# make way for the new cells and come back before the changed nets are
# routed again.
source flow/via_rc.tcl
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_wns
report_tns
report_worst_slack -min
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup
set eco_nets {}
source flow/eco_upsize.tcl
repair_timing -hold -hold_margin $hold_margin

# Shift mode: scan_en is free and both root muxes pass tck, which the
# functional constraints hide. Its hold paths (scan_en into the scan flops'
# SCE pins) are repaired here, then the functional constraints come back.
# The scan-enable tree is repaired electrically in this mode too, because the
# functional constraints hold it constant and the repairs since placement
# have left drivers on it over their capacitance limit.
unset_case_analysis [get_ports {scan_mode scan_en}]
read_sdc $shift_sdc_file
repair_design -cap_margin $shift_cap_margin -slew_margin $shift_slew_margin
repair_timing -hold -hold_margin $hold_margin
delete_generated_clock [get_clocks {tck_core tck_ring}]
unset_case_analysis [get_ports scan_mode]
read_sdc $sdc_file
detailed_placement

# The wires of every net whose cells the repairs added, resized or moved are
# taken out, so that the router wires them again to where their pins are now
set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted [$net getName]
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "routing repair: $changed cells added, resized or moved, [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/5_2_congestion_repair.rpt
source flow/finish.tcl
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"
check_antennas -report_file $build_dir/5_route_antenna.rpt
report_wire_length -detailed_route -summary
report_design_area

write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
write_verilog $build_dir/5_route.v

# Timing on extracted wires. The database is written first because
# extraction drops the router's patches.
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $build_dir/5_route_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $build_dir/5_route_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/5_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route_electrical.rpt
