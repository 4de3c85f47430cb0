# Clock trees: spare cells, trees for the three clocks, setup and hold repair
# at both corners, detailed placement
source flow/settings.tcl
define_corners {*}$corners
read_liberty -corner slow $cell_lib
read_liberty -corner fast $cell_lib_fast
foreach name $sram_names {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_slow}.lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${name}_${sram_corner_fast}.lib
}
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spare cells
# One group goes to the centroid of the cells in each tile of spare_pitch.
# Every input is tied low, the flops' clock pins too: clocked, the 432 spare
# flops took 2.5 mW at the peak, and an ECO that uses one joins its clock pin
# to the nearest leaf net like any other input.
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin] + $pitch - 1) / $pitch}]
set tile_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set tile [expr {(($y - [$core yMin]) / $pitch) * $columns + ($x - [$core xMin]) / $pitch}]
  dict lappend tile_cells $tile [list $x $y]
}

set tie_master [$db findMaster sg13g2_tielo]
set spare_insts {}
set spare_area 0
foreach tile [lsort -integer [dict keys $tile_cells]] {
  set points [dict get $tile_cells $tile]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set group spare_[expr {$tile % $columns}]_[expr {$tile / $columns}]
  set ties 0
  set tie_loads $spare_tie_fanout
  foreach entry $spare_group {
    lassign $entry master_name count
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group}_${master_name}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_insts $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie_loads == $spare_tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master ${group}_tie_$ties]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          lappend spare_insts $tie
          set tie_net [odb::dbNet_create $block ${group}_low_$ties]
          [$tie findITerm L_LO] connect $tie_net
          incr ties
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
  }
}
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![string match sg13g2_df* [$master getName]]} {
    set_dont_touch [$inst getName]
  }
}
global_connect
detailed_placement
puts [format "spare cells: %d in %d groups, %.0f um2" [llength $spare_insts] [dict size $tile_cells] $spare_area]

# Every logic cell must have a group within spare_reach. The groups of the
# nine tiles round a cell's own are the candidates.
set centres [dict create]
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  dict lappend centres [join [lrange [split [$inst getName] _] 0 2] _] [list $x $y]
}
set group_tiles [dict create]
dict for {group points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  dict lappend group_tiles [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]] [list $x $y]
}
set worst 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row [expr {($y - [$core yMin]) / $pitch}]
  set nearest 1e12
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      if {![dict exists $group_tiles [list [expr {$column + $dx}] [expr {$row + $dy}]]]} {
        continue
      }
      foreach point [dict get $group_tiles [list [expr {$column + $dx}] [expr {$row + $dy}]]] {
        set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
      }
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spare cells: farthest logic cell %.1f um from a group (limit %.0f)" [expr {$worst / $dbu}] $spare_reach]

# Clock trees
# The clock tree builder works on the core clock, the ring clock and tck
# through the root muxes and the clock gates. -max_skew bounds the skew, else
# the builder spends it on setup. The SRAM read paths are the critical ones,
# so some skew may be spent on them.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -useful_skew $cts_useful_skew \
  {*}$cts_options

# A clock port that still drives registers itself gets a buffer, so that
# every register hangs from a tree.
foreach port {clk ring_clk tck} {
  set net [[$block findBTerm $port] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N} && [string match sg13g2_*d* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    puts "clock port $port drives $registers registers, buffered"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root
  }
}
report_cts -out_file $build_dir/4_cts_tree.rpt

# Port budgets count from the mean clock arrival, which the constraints find
# once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Flops that take SRAM read data get their clock sram_capture_stages buffers
# later. The read path is the critical one, and its launch and capture part
# high in the tree, where the derates cost more than the whole of its slack.
# The read data leaves the macro 6.9 ns after its clock at the slow corner,
# and the flops sit at the macro's pins, so only the capture clock can move.
# The paths from these flops have 0.7 ns or more to spare for it. Placement repair
# has already put buffers and inverter pairs on some of these nets, so the
# search walks back through them to the macro.
proc sram_driven {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [sram_driven [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return 0
}

set late_clocks [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  set clock [$inst findITerm CLK]
  if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  if {[sram_driven [$data getNet] 4]} {
    dict lappend late_clocks [[$clock getNet] getName] [string map {[ \\[ ] \\]} [$inst getName]]/CLK
  }
}
for {set stage 0} {$stage < $sram_capture_stages} {incr stage} {
  dict for {net pins} $late_clocks {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $sram_capture_buffer -buffer_name sram_capture -net_name sram_capture
  }
}
puts "SRAM capture flops: [llength [concat {*}[dict values $late_clocks]]] on [dict size $late_clocks] clock nets, clocked $sram_capture_stages buffers later"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
if {$power_recovery > 0} {
  repair_timing -recover_power $power_recovery -setup_margin $cts_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack -min
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 3 > $build_dir/4_cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 3 > $build_dir/4_cts_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/4_cts_paths.rpt
report_clock_skew -digits 3 > $build_dir/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts_electrical.rpt

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v
