# Decap and fill in every free site, placed ahead of detailed routing so that
# the router sees their Metal1
source flow/settings.tcl

filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]

# The filler pass leaves some runs of two or more fill cells where a decap
# fits (32 after the 2.0 ECO stage). Each run of filler is laid again from
# its west end, widest cell first, so that at most three sites of a run hold
# fill.
set block [ord::get_db_block]
set db [ord::get_db]
set filler_masters [concat $decap_cells $fill_cells]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
}
set relaid 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set run {}
  foreach entry [concat $cells [list {-1 {}}]] {
    lassign $entry x inst
    if {[llength $run] > 0} {
      lassign [lindex $run end] last_x last_inst
      if {$x == $last_x + [[$last_inst getMaster] getWidth]} {
        lappend run $entry
        continue
      }
      set start [lindex $run 0 0]
      set end [expr {$last_x + [[$last_inst getMaster] getWidth]}]
      set orient [[lindex $run 0 1] getOrient]
      set fill_width 0
      foreach cell $run {
        if {[[[lindex $cell 1] getMaster] getName] in $fill_cells} {
          incr fill_width [[[lindex $cell 1] getMaster] getWidth]
        }
      }
      set site [[$db findMaster [lindex $fill_cells end]] getWidth]
      if {$fill_width > 3 * $site} {
        foreach cell $run {
          odb::dbInst_destroy [lindex $cell 1]
        }
        set position $start
        foreach name $filler_masters {
          set master [$db findMaster $name]
          while {$position + [$master getWidth] <= $end} {
            set new [odb::dbInst_create $block $master FILL_relaid_$relaid]
            $new setOrient $orient
            $new setLocation $position $y
            $new setPlacementStatus PLACED
            incr position [$master getWidth]
            incr relaid
          }
        }
      }
    }
    set run [expr {$inst eq {} ? {} : [list $entry]}]
  }
}
puts "filler runs laid again: $relaid cells"
global_connect
check_placement

set decaps 0
set fills 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $decap_cells} {
    incr decaps
  } elseif {$master in $fill_cells} {
    incr fills
  }
}
puts "decap cells: $decaps, fill cells: $fills"
