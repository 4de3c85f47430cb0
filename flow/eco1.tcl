# Metal-only ECO 1 on release 1.0's final database: spare gates wired in by
# query, only the changed nets routed again, no cell added, moved or resized
source flow/settings.tcl
source flow/eco1_settings.tcl
define_corners {*}$corners
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
foreach name $sram_names {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_slow}.lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_fast}.lib
}
read_db $eco1_start
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# The edit, from the cone comparison of the patched synthesis with the frozen netlist
set edits {}
set report [open $eco1_cones]
foreach line [split [read $report] "\n"] {
  if {[regexp {^edit: (\S+)/D takes its frozen cone \(net (\S+)\) joined with the frozen cone of (\S+)/D \(net (\S+)\)} \
         $line -> register own source source_net]} {
    lappend edits [list $register $own $source $source_net]
  }
}
close $report
if {[llength $edits] != 1} {
  error "eco1: expected one edit in $eco1_cones, found [llength $edits]"
}
lassign [lindex $edits 0] register own_name source source_name

proc eco1_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $inst_name/$pin is not connected"
  }
  return $net
}

proc eco1_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driver"
}

# The nearest spare of a master whose output drives nothing
proc eco1_spare {block master_name x y} {
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no free $master_name spare"
  }
  return [list $best $best_distance]
}

proc eco1_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set own_net [eco1_net $block $register D]
set source_net [eco1_net $block $source D]
if {[$own_net getName] ne $own_name || [$source_net getName] ne $source_name} {
  error "eco1: the database's nets [$own_net getName] and [$source_net getName] are not the compared $own_name and $source_name"
}
set register_d [[$block findInst $register] findITerm D]
set source_driver [eco1_driver $source_net]
puts "eco1: $register/D on [$own_net getName] joins [$source_net getName], driven by [[$source_driver getInst] getName]"

# Spares
lassign [eco1_spare $block $eco1_buffer {*}[eco1_centre $source_driver]] buffer buffer_distance
lassign [eco1_spare $block $eco1_join {*}[eco1_centre $register_d]] join join_distance
puts [format "eco1: buffer %s, %.1f um from the driver" [$buffer getName] [expr {$buffer_distance / $dbu}]]
puts [format "eco1: join %s, %.1f um from the register" [$join getName] [expr {$join_distance / $dbu}]]

# The old routes stay for every net that keeps its pins
global_route -start_incremental

# Spares off their ties. dont_touch also bars rewiring, so the mark is lifted
# for the edit and put back after it.
set changed [list $own_net $source_net]
foreach inst [list $buffer $join] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      $iterm disconnect
      lappend changed $net
    }
  }
}

# New wiring
set buffered [odb::dbNet_create $block eco1_[string map {. _ $ _ [ _ ] _} [lindex [split $source .] end]]_cone]
set next [odb::dbNet_create $block eco1_[string map {. _ $ _ [ _ ] _} [lindex [split $register .] end]]_next]
[$buffer findITerm A] connect $source_net
[$buffer findITerm X] connect $buffered
[$join findITerm S] connect $own_net
[$join findITerm A1] connect $own_net
[$join findITerm A0] connect $buffered
$register_d disconnect
$register_d connect $next
[$join findITerm X] connect $next
lappend changed $buffered $next
foreach inst [list $buffer $join] {
  $inst setDoNotTouch 1
}

set names [lsort -unique [lmap net $changed {$net getName}]]
puts "eco1: nets routed again: [join $names {, }]"

# Routing of the changed nets. Their old wires stay, so the router adds the
# new branches and takes off the dead ones.
global_route -end_incremental -congestion_report_file $eco1_dir/eco1_congestion.rpt
detailed_route -output_drc $eco1_dir/eco1_drc.rpt -verbose 1
global_connect
puts "eco1: router violations: [detailed_route_num_drvs]"
check_antennas -report_file $eco1_dir/eco1_antenna.rpt
if {[llength [$block getInsts]] != $cells_before} {
  error "eco1: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# The edit for the record and the picture
set edit [open $eco1_dir/eco1_edit.rpt w]
puts $edit "register $register"
puts $edit "joined $source"
foreach inst [list $buffer $join] {
  set box [$inst getBBox]
  puts $edit [format "spare %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach name $names {
  puts $edit "net $name"
}
close $edit

write_db $eco1_dir/6_final.odb
write_def $eco1_dir/6_final.def
write_verilog $eco1_dir/6_final.v
write_sdc $eco1_dir/6_final.sdc

# Timing on the new wires
source flow/via_rc.tcl
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $eco1_dir/eco1_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $eco1_dir/eco1_hold_$corner.rpt
  report_checks -scenes $corner -path_delay max -through [get_pins [$join getName]/X] -format full -digits 3 \
    > $eco1_dir/eco1_path_$corner.rpt
}
