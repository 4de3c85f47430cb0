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

# SRAM capture flops
# A macro's read data leaves its pin 6.8 ns after the clock at the slow
# corner, which leaves well under a nanosecond for the wire to the flop that
# takes it. Timing-driven placement still pulls many of these flops towards
# their loads, up to a millimetre away, so each flop whose D comes straight
# from a macro output is put just outside the macro's pin channel, under its
# pin, and held there through global placement. The next stage from the flop
# has the slack that the wire then needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_flops {}
set stacked [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set macro [[$driver getInst] getBBox]
  set pin [$driver getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set key [$driver getInst]/[[$driver getMTerm] getName]
  set offset [expr {[dict exists $stacked $key] ? [dict get $stacked $key] : 0}]
  dict set stacked $key [expr {$offset + 1}]
  set height [[$inst getMaster] getHeight]
  if {[$pin yMin] + [$pin yMax] < [$macro yMin] + [$macro yMax]} {
    set y [expr {[$macro yMin] - round(($halo_pin + 1.0) * $dbu) - (1 + $offset) * $height}]
  } else {
    set y [expr {[$macro yMax] + round(($halo_pin + 1.0) * $dbu) + $offset * $height}]
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus FIRM
  lappend capture_flops $inst
}
puts "SRAM capture flops placed at their macro pins: [llength $capture_flops]"

global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst $capture_flops {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def

source flow/scan_stitch.tcl
write_verilog $build_dir/3_2_scan.v

# Reset trees
# Timing-driven placement strings single buffers along a reset net, one flop
# at a time, to mend recovery paths, which made the core reset 7 ns long.
# Those buffers are taken out, the electrical repair gives each reset a fanout
# tree, and the reset nets are held out of timing repair in this stage. They
# leave it with nanoseconds to spare, so the later repairs leave them alone.
proc tree_cells {net kind} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[expr {$kind eq "nets" ? [list [$output getNet]] : [list [$inst getName]]}]
      lappend found {*}[tree_cells [$output getNet] $kind]
    }
  }
  return $found
}

set reset_syncs {u_core_reset_sync u_ring_reset_sync u_tap_reset_sync}
set reset_buffers {}
foreach sync $reset_syncs {
  lappend reset_buffers {*}[tree_cells [[[$block findInst $sync.u_bypass] findITerm X] getNet] cells]
}
puts "reset tree buffers from global placement: [llength $reset_buffers]"
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}

# scan_en is held at 0 by case analysis here, so its net needs -case_ports to
# get a buffer tree
estimate_parasitics -placement
repair_design -case_ports

set reset_nets {}
foreach sync $reset_syncs {
  set net [[[$block findInst $sync.u_bypass] findITerm X] getNet]
  lappend reset_nets $net {*}[tree_cells $net nets]
}
foreach net $reset_nets {
  $net setDoNotTouch 1
}
puts "reset tree nets held out of timing repair: [llength $reset_nets]"

repair_timing -setup
detailed_placement

# Legalizing moves some cells far (up to 150 um in the full netlist), which
# can leave a weak driver on a long wire, so one more round follows.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
foreach net $reset_nets {
  $net setDoNotTouch 0
}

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
