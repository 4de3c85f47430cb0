# Static IR drop of the placed design, fed only at the chip's supply taps
source flow/settings.tcl
read_liberty $ir_typical_lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source flow/rc.tcl
estimate_parasitics -placement

# Every net toggles ir_activity times a clk period; clocks toggle twice
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
report_power > $build_dir/ir_power.rpt

# Before the tree is built, a clock gate or root mux draws the switching
# power of its whole clock net in one spot, which the tree's buffers will
# spread over the sinks. The summary shows the drop apart from those spots.
set stream [open $build_dir/ir_clock_drivers.txt w]
foreach cell [get_cells -filter "ref_name =~ sg13g2_slgcp*"] {
  puts $stream [get_full_name $cell]
}
foreach cell [get_cells {u_core_clock_mux* u_ring_clock_mux*}] {
  puts $stream [get_full_name $cell]
}
close $stream

# One source a tap on each rail's TopMetal1 strap nearest to the tap point
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_y [expr {$die_height / 2.0}]
foreach net_name {VDD VSS} {
  set centres {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box yMin] > $tap_y * $dbu || [$box yMax] < $tap_y * $dbu} {
        continue
      }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set stream [open $build_dir/ir_$net_name.vsrc w]
  for {set tap 0} {$tap < $supply_taps} {incr tap} {
    set tap_x [expr {(2 * $tap + 1) * $die_width / (2.0 * $supply_taps)}]
    set best [lindex [lsort -real -command [list apply {{x a b} {
      expr {abs($a - $x) < abs($b - $x) ? -1 : 1}
    }} $tap_x] $centres] 0]
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    puts $stream [format "%.3f, %.3f, %.1f, %.3f" $best $tap_y $strap_tm1_width $volts]
    puts [format "%s tap %d at x %.2f: strap at %.2f" $net_name $tap $tap_x $best]
  }
  close $stream
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $build_dir/ir_$net_name.vsrc \
    -voltage_file $build_dir/ir_$net_name.voltage.csv -enable_em -em_outfile $build_dir/ir_$net_name.current.csv \
    -error_file $build_dir/ir_$net_name.errors.txt
}
