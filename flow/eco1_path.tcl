# ECO 1's paths in one mode at one corner (ECO1_CORNER), on given parasitics
# (ECO1_SPEF) with the platform's standard cell Liberty that sign-off reads:
# the worst path through the join, the worst through the buffer on the flag
# side, and the worst into the ingress register, whose input the ECO loads.
# The flag macro's read data is captured by flops at its pins, so these paths
# start at registers.
source flow/settings.tcl
source flow/eco1_settings.tcl
set corner $::env(ECO1_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set delay [dict get {slow max fast min} $corner]

read_db $eco1_dir/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_$sram_corner.lib
}
read_spef $::env(ECO1_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set edit [open $eco1_dir/eco1_edit.rpt]
set spares {}
foreach line [split [read $edit] "\n"] {
  if {[lindex $line 0] eq "spare"} {
    lappend spares [lindex $line 1]
  } elseif {[lindex $line 0] eq "joined"} {
    set source [lindex $line 1]
  }
}
close $edit
set buffer [lindex $spares 0]
set join [lindex $spares end]

set report $eco1_dir/eco1_path_signoff_$corner.rpt
report_checks -path_delay $delay -through [get_pins $join/X] -digits 3 -fields {slew cap fanout} > $report
report_checks -path_delay $delay -through [get_pins $buffer/X] -through [get_pins $join/X] -digits 3 >> $report
report_checks -path_delay $delay -to [get_pins $source/D] -digits 3 >> $report
foreach {name path} [list join [find_timing_paths -path_delay $delay -through [get_pins $join/X]] \
                          flag_side [find_timing_paths -path_delay $delay -through [get_pins $buffer/X] -through [get_pins $join/X]] \
                          ingress [find_timing_paths -path_delay $delay -to [get_pins $source/D]]] {
  if {[llength $path] == 0} {
    puts "eco1_path: corner $corner $name no path"
    continue
  }
  puts [format "eco1_path: corner %s %s slack %.3f ns" $corner $name [expr {[[lindex $path 0] slack] * 1e9}]]
}
