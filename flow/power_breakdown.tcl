# Power of a final layout at a simulated workload, per group and per instance
source flow/settings.tcl
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

# Typical corner, standard cells from the flow platform's Liberty as in
# sign-off's power
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[info exists ::env(POWER_MACRO_LIBS)]} {
  set macro_libs $::env(POWER_MACRO_LIBS)
} else {
  set macro_libs {}
  foreach name $sram_names {
    lappend macro_libs $kit_dir/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Layout and parasitics
read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_names {
  read_lef $kit_dir/sg13g2_sram/lef/$name.lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Port loads and drivers. The clocks are read only after the per-instance
# figures are taken, as in sign-off's own power run.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_PORTS)

# The activity file fills an array in namespace so and hands each pin and
# port to the timer's own setters, in transitions per second. Where those
# setters are missing, they are made here from set_power_activity, whose
# density is per time unit.
namespace eval ::so {}
set seconds_per_unit [sta::time_ui_sta 1.0]
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * $::seconds_per_unit}] -duty $duty
  }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * $::seconds_per_unit}] -duty $duty
  }
}
source $::env(POWER_ACTIVITY)
report_activity_annotation > $power_dir/annotation.rpt

report_power -digits 4 > $power_dir/power.rpt

# Power of every instance
set instances [get_cells *]
set scene [sta::cmd_scene]
set rows [dict create]
foreach inst $instances {
  dict set rows [get_full_name $inst] [sta::instance_power $inst $scene]
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# Clock network of the functional mode, found as sign-off finds it: an
# instance whose output carries a clock. report_power is run again for its
# clock group.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set inst [$pin instance]
    dict set clock_cells [get_full_name $inst] $inst
  }
}
report_power -digits 4 > $power_dir/power_clocks.rpt

# One line per instance, names without escapes
set table [open $power_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_network\tregister"
foreach inst $instances {
  set name [get_full_name $inst]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}[dict get $rows $name] \
    [dict exists $clock_cells $name] [dict exists $registers $name]] \t]
}
close $table

# Loads of each clock network instance, to place the tree in the units
set loads [open $power_dir/clock_loads.tsv w]
puts $loads "driver\tload"
dict for {name inst} $clock_cells {
  foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter {direction == input}] {
      puts $loads "[string map {\\ {}} $name]\t[string map {\\ {}} [get_full_name [$load instance]]]"
    }
  }
}
close $loads
puts "power_breakdown: [llength $instances] instances, [dict size $clock_cells] on the clock network"
