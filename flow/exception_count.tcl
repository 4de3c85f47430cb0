# Endpoints that each path exception of one mode (CLOCK_MODE) covers on the
# final layout, read by scripts/clock_report.py. In shift mode the reset
# ports are also timed against tck at the corner (CLOCK_CORNER).
source flow/settings.tcl
set report_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "$build_dir/clock_report"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc_dir [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $build_dir/6_final.odb
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_$sram_corner.lib
}
read_spef $report_dir/${design}_$corner.spef

# Each exception and case setting is recorded with its line and its text in
# the constraints as they are read
set recorded {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                 set_disable_timing set_case_analysis} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set place ?
    if {[dict exists $frame file]} {
      set place [file tail [dict get $frame file]]:[dict get $frame line]
    }
    lappend ::recorded [list COMMAND $place [dict get $frame cmd] $args]
    uplevel 1 [list real_COMMAND {*}$args]
  }]
}

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

set out [open $report_dir/exceptions_${mode}_$corner.txt w]
puts $out [join [list corner $corner $cell_corner] \t]
puts $out [join [list mode $mode $sdc_dir/$mode.sdc] \t]

proc path_ends {args} {
  find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1
}

proc pin_role {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_name [get_property $pin liberty_port]]
}

# The router's antenna diodes end paths in the timer but hold nothing, so
# they are no endpoints of an exception
proc antenna_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_name [get_property [get_property $pin instance] liberty_cell]] eq $::antenna_cell}]
}

proc start_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  return [string range $name 0 [string last / $name]-1]
}

# Timed endpoints of the mode, on either side
set timed [dict create]
foreach end [path_ends -path_delay min_max] {
  dict set timed [get_full_name [get_property $end endpoint]] 1
}
puts $out [join [list timed [dict size $timed]] \t]

# Ports that an exception names in its -from, which take precedence over
# exceptions between clocks
set port_exceptions {}
foreach entry $recorded {
  lassign $entry command place text arguments
  set index [lsearch -exact $arguments -from]
  if {$command ne "set_case_analysis" && $index >= 0} {
    foreach object [lindex $arguments $index+1] {
      if {$object in [get_ports *]} {
        lappend port_exceptions [get_name $object]
      }
    }
  }
}

# Every path of each exception's selection, up to a cap on each endpoint.
# A false path that cuts only hold is counted on the setup side of its
# selection, where its paths are still timed.
set path_cap 5000
foreach entry $recorded {
  lassign $entry command place text arguments
  if {$command eq "set_case_analysis"} {
    set value [lindex $arguments 0]
    set pins [llength [lindex $arguments 1]]
    puts $out [join [list case $place $text $value $pins] \t]
    continue
  }
  if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    error "$place: $command is not counted"
  }

  set selection {}
  set by_clock 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-from -to -through}} {
      set objects [lindex $arguments [incr i]]
      lappend selection $word $objects
      if {$word eq "-from" && [llength $objects] && [lindex $objects 0] in [all_clocks]} {
        set by_clock 1
      }
    } elseif {$word in {-setup -ignore_clock_latency}} {
      continue
    } elseif {$word eq "-hold" && $command eq "set_false_path"} {
      continue
    } elseif {[string match -* $word]} {
      error "$place: option $word is not counted"
    }
  }
  if {$command eq "set_min_delay" || ($command eq "set_false_path" && "-hold" ni $arguments)} {
    error "$place: $command without a setup side is not counted"
  }
  if {![llength $selection]} {
    error "$place: $command without -from, -through or -to"
  }

  puts $out [join [list exception $place $command $text] \t]
  set starts [dict create]
  set ends [dict create]
  set paths [dict create]
  set governed [dict create]
  foreach end [find_timing_paths -path_delay max {*}$selection -group_path_count 100000000 \
      -endpoint_path_count $path_cap -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[antenna_pin $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set start [start_name [get_property $end startpoint]]
    if {$by_clock && $start in $port_exceptions} {
      dict set governed $name 1
      continue
    }
    dict set starts $name $start 1
    dict set ends $name $pin
    dict incr paths $name
  }
  dict for {name sources} $starts {
    if {[dict get $paths $name] >= $path_cap} {
      error "$place: $name reached by $path_cap paths or more"
    }
    set pin [dict get $ends $name]
    set role [pin_role $pin]

    # A scan data pin is read only while its flop's scan enable is 1, and a
    # mux input only while the select picks it, so their constants are kept
    set enable -
    set selects {SCD SCE A0 S A1 S}
    if {[dict exists $selects $role]} {
      foreach other [get_pins -of_objects [get_property $pin instance]] {
        if {[get_name $other] eq [dict get $selects $role]} {
          with_output_to_variable text [list report_constant $other]
          regexp {^\S+ (\S+)} [string trim $text] -> enable
        }
      }
    }
    puts $out [join [list covered $place $name $role $enable [join [lsort [dict keys $sources]] ,]] \t]
  }
  foreach name [dict keys $governed] {
    if {![dict exists $starts $name]} {
      puts $out [join [list governed $place $name] \t]
    }
  }
}

# In shift mode the resets keep a bound from their ports in place of a
# removal check. Here the bound and the hold exception are lifted, and each
# port is timed against tck with the budget of the other tck inputs.
if {$mode eq "shift"} {
  set resets [get_ports {rst_n ring_rst_n trst_n}]
  foreach port $resets {
    unset_path_exceptions -setup -from $port
  }
  unset_path_exceptions -hold -from $resets
  set tck_half [expr {0.5 * [get_property [get_clocks tck] period]}]
  set_input_delay {*}[at_mean_arrival tck] -max $tck_half $resets
  set_input_delay {*}[at_mean_arrival tck] -min 0.0 $resets

  # Reset pins get recovery and removal checks, and the other endpoints
  # (clock gate enables, synchronizer inputs) setup and hold
  foreach port $resets {
    foreach {side check reset} {max recovery 1 min removal 1 max setup 0 min hold 0} {
      set count 0
      set failing 0
      set worst {}
      foreach end [path_ends -path_delay $side -from $port] {
        set pin [get_property $end endpoint]
        if {[antenna_pin $pin] || ([pin_role $pin] eq "RESET_B") != $reset} continue
        incr count
        set slack [get_property $end slack]
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name $pin]]
        }
      }
      puts $out [join [list reset [get_name $port] $check $count $failing {*}$worst] \t]
    }
  }
}

puts $out end
close $out
