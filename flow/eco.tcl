# ECO on the routed layout, then the final database. Each script in
# eco_edits rewires spare cells and appends the nets it changed to eco_nets.
# A setup repair on the extracted wires follows, and every net whose pins
# changed or moved is routed again.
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
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_wns
report_worst_slack -min

set block [ord::get_db_block]
set eco_nets {}
global_route -start_incremental

# Spare cell edits. The spare gates are dont_touch, which also bars
# rewiring them, so the mark is lifted for the edits and put back after them.
if {[llength $eco_edits]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  foreach edit $eco_edits {
    source $edit
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Setup repair. The sign-off's slow corner scales the extracted capacitance
# by 1.12, which the margin covers. Cells that the repair adds, resizes or
# moves take their nets with them into the new routing.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
repair_timing -setup -setup_margin $eco_setup_margin

# Cells moved by hand, each by {dx dy} in um before legalisation, listed in
# eco_moves with their reason; their nets are routed again with the rest
set dbu [$block getDbUnitsPerMicron]
foreach {name offset} $eco_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to move"
  }
  lassign [$inst getLocation] x y
  lassign $offset dx dy
  $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
}
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_nets [$net getName]
    }
  }
}
puts "eco: $changed cells added, resized or moved"
source flow/finish.tcl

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

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Timing on the new wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $build_dir/6_eco_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $build_dir/6_eco_hold_$corner.rpt
}
