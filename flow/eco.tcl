# Metal-only ECO on the routed layout, then the final database. Each script
# in eco_edits rewires spare cells and appends the nets it changed to
# eco_nets, whose wires are then routed again.
source flow/settings.tcl
define_corners {*}$corners
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
foreach name $sram_names {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_slow}.lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_fast}.lib
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set eco_nets {}
if {[llength $eco_edits] == 0} {
  puts "eco: no edits"
} else {
  # The spare gates are dont_touch, which also bars rewiring them, so the
  # mark is lifted for the edits and put back after them.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_route -start_incremental
  foreach edit $eco_edits {
    source $edit
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  foreach name [lsort -unique $eco_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_eco_drc.rpt -verbose 1
  global_connect
  puts "eco: [llength [lsort -unique $eco_nets]] nets routed again, router violations: [detailed_route_num_drvs]"
  check_antennas -report_file $build_dir/6_eco_antenna.rpt
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc
