# Clock trees of the final layout at one corner (CLOCK_CORNER) and mode
# (CLOCK_MODE), read by scripts/clock_report.py
source flow/settings.tcl
set report_dir [expr {[info exists ::env(CLOCK_DIR)] ? $::env(CLOCK_DIR) : "$build_dir/clock_report"}]
file mkdir $report_dir

# Extraction, once for all sessions (CLOCK_STEP = extract). As for the
# hand-off views, the cuts get the technology LEF's resistances back first,
# and the slow and fast files scale the nominal capacitance by 1.12 and 0.88
# as the sign-off's corners do.
if {[info exists ::env(CLOCK_STEP)] && $::env(CLOCK_STEP) eq "extract"} {
  read_db $build_dir/6_final.odb
  source flow/via_rc.tcl
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $report_dir/${design}_typ.spef

  source flow/spef_corners.tcl
  write_corner_spefs $report_dir $design
  exit
}

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc_dir [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set spef $report_dir/${design}_$corner.spef

read_db $build_dir/6_final.odb
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_$sram_corner.lib
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Insertion delay and slew are those of the corner itself, without the
# on-chip variation derates
unset_timing_derate

# Rising edge of each clock
set rise_edge [dict create]
with_output_to_variable text {report_clock_properties}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
    dict set rise_edge $name $rise
  }
}
foreach clock [all_clocks] {
  if {![dict exists $rise_edge [get_name $clock]]} {
    error "clock [get_name $clock] missing from report_clock_properties"
  }
}

# Clock pins of flops, latches and macros, with the early and late arrival
# of each clock's rising edge. Clock gates are tree pins, not sinks.
set sinks [dict create]
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate]} continue

  # spare flops have their clock pins tied low until an ECO uses them
  if {[string match spare_* [get_full_name $cell]]} {
    incr spares
    continue
  }
  set kind [expr {[get_property $cell is_memory] ? "macros" : "registers"}]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set reached 0
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name rise_early rise_late fall_early fall_late]} {
      continue
    }
    set edge [dict get $rise_edge $name]
    if {[string is double -strict $rise_late]} {
      set early $rise_early
      set late $rise_late
    } elseif {[string is double -strict $fall_late]} {
      set early $fall_early
      set late $fall_late
    } else {
      continue
    }
    dict lappend sinks $name [list $kind [expr {$early - $edge}] [expr {$late - $edge}] [get_full_name $pin]]
    set reached 1
  }
  if {!$reached} {
    lappend unclocked [get_full_name $pin]
  }
}

# Tree pins of each clock, and the nets that join them
set tree [dict create]
set tree_nets [dict create]
set ports [get_ports *]
foreach pin [concat $ports [get_pins *]] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $names]} continue
  foreach name $names {
    dict lappend tree $name $pin
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set tree_nets [get_full_name $net] 1
  }
}

# Slew and its limit at every pin of those nets, as the timer checks them
set limits [dict create]
foreach net [dict keys $tree_nets] {
  with_output_to_variable text [list report_check_types -max_slew -net $net -max_count 100000 -digits 4 -no_line_splits]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
      dict set limits $name [list $slew $limit]
    }
  }
}

puts "clock_report: $spares spare flops left out"
set out [open $report_dir/clocks_${mode}_$corner.txt w]
puts $out [join [list corner $corner $cell_corner] \t]
puts $out [join [list mode $mode $sdc_dir/$mode.sdc] \t]
puts $out [join [list parasitics $spef] \t]
foreach pin $unclocked {
  puts $out [join [list unclocked $pin] \t]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set tree_pins [expr {[dict exists $tree $name] ? [dict get $tree $name] : {}}]
  set found [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
  set counts [dict create registers 0 macros 0]
  foreach sink $found {
    dict incr counts [lindex $sink 0]
  }
  puts $out [join [list clock $name [get_property $clock is_generated] [get_property $clock period] \
    [dict get $counts registers] [dict get $counts macros] [llength $tree_pins]] \t]

  # Earliest early and latest late arrival over the sinks of each kind, as
  # report_clock_latency takes them
  foreach kind {registers macros} {
    set arrivals [lmap sink $found {
      if {[lindex $sink 0] ne $kind} continue
      set sink
    }]
    if {[llength $arrivals]} {
      set low [lindex [lsort -real -index 1 $arrivals] 0]
      set high [lindex [lsort -real -index 2 $arrivals] end]
      puts $out [join [list insertion $name $kind [format %.4f [lindex $low 1]] [format %.4f [lindex $high 2]] \
        [lindex $low 3] [lindex $high 3]] \t]
    }
  }

  # Worst slew, least margin to its limit, and every pin over its limit
  set worst {}
  set tightest {}
  set register_pins [lmap sink $found {
    if {[lindex $sink 0] ne "registers"} continue
    lindex $sink 3
  }]
  set register_worst {}
  foreach pin $tree_pins {
    set full [get_full_name $pin]
    if {![dict exists $limits $full]} {
      error "clock $name: no slew check at $full"
    }
    lassign [dict get $limits $full] slew limit
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $limit $full]
    }
    if {$tightest eq "" || $limit - $slew < [lindex $tightest 1] - [lindex $tightest 0]} {
      set tightest [list $slew $limit $full]
    }
    if {$slew > $limit} {
      puts $out [join [list over $name $full $slew $limit] \t]
    }
  }
  foreach pin $register_pins {
    lassign [dict get $limits $pin] slew limit
    if {$register_worst eq "" || $slew > [lindex $register_worst 0]} {
      set register_worst [list $slew $pin]
    }
  }
  if {[llength $worst]} {
    puts $out [join [list slew $name {*}$worst] \t]
    puts $out [join [list margin $name {*}$tightest] \t]
  }
  if {[llength $register_worst]} {
    puts $out [join [list register_slew $name {*}$register_worst] \t]
  }

  # A clock without sinks must stop at cells whose other inputs are held by
  # case analysis. Each input where it stops is listed with what holds it.
  # Antenna diodes have no output and end no tree.
  if {[llength $found]} continue
  foreach pin $tree_pins {
    if {$pin in $ports || [get_property $pin direction] ne "input"} continue
    set cell [get_property $pin instance]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} continue
    set onward 0
    foreach output $outputs {
      if {$clock in [get_property $output clocks]} {
        set onward 1
      }
    }
    if {$onward} continue
    set held {}
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
      if {$other eq $pin} continue
      with_output_to_variable text [list report_constant $other]
      if {[regexp {^\S+ ([01])} [string trim $text] -> value]} {
        lappend held [get_full_name $other]=$value
      }
    }
    puts $out [join [list stop $name [get_full_name $pin] [join $held ,]] \t]
  }
}
puts $out end
close $out
