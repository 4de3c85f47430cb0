# Placement: timing-driven global placement, scan chains, repair, detailed
# placement
source flow/settings.tcl
read_liberty $cell_lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

# Port buffers. The port buffering leaves out inputs under case analysis, so
# the scan controls get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def

source flow/scan_stitch.tcl
write_verilog $build_dir/3_2_scan.v

# scan_en is held at 0 by case analysis here, so its net needs -case_ports to
# get a buffer tree
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Legalizing moves some cells far (up to 150 um in the full netlist), which
# can leave a weak driver on a long wire, so one more round follows.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
