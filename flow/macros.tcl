# Macro rows and their keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48

# Each pattern must name exactly one macro, so a renamed instance stops the
# flow here instead of leaving a macro unplaced.
proc find_macro {pattern} {
  lassign $pattern master_pattern inst_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set wrapper [regsub {[./]g_[^./]+[./]u_macro$} [$inst getName] {}]
    if {[string match $master_pattern [$master getName]] && [string match $inst_pattern $wrapper]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern {$pattern} matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Width of a run of macros with their channels
proc run_width {insts} {
  set width [expr {2.0 * $::halo_side * ([llength $insts] - 1)}]
  foreach inst $insts {
    set width [expr {$width + [macro_width $inst]}]
  }
  return $width
}

set placed_macros {}

# A run of macros from x eastward. A base of "top" hangs each macro from the
# core's top edge, else base is the bottom edge for all.
proc place_run {insts x base orientation} {
  foreach inst $insts {
    set y $base
    if {$base eq "top"} {
      set y [snap_down [expr {$::core_y1 - [macro_height $inst]}] $::core_y0 $::row_height]
    }
    set x [snap $x $::core_x0 $::site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed_macros [list $inst $orientation]
    set x [expr {$x + [macro_width $inst] + 2.0 * $::halo_side}]
  }
}

# Row N: top edges on the core's top, pins down into band A, split round the
# middle of the die for the clock pins
set west_run {}
set east_run {}
set side west
foreach pattern $row_north {
  if {$pattern eq "|"} {
    set side east
  } elseif {$side eq "west"} {
    lappend west_run [find_macro $pattern]
  } else {
    lappend east_run [find_macro $pattern]
  }
}
set middle [expr {$die_width / 2.0}]
place_run $west_run [expr {$middle - $halo_side - [run_width $west_run]}] top R0
place_run $east_run [expr {$middle + $halo_side}] top R0

# Row M: bottom edges on one line, pins down into band B
set middle_run [lmap pattern $row_middle {find_macro $pattern}]
set middle_base [snap $row_middle_y $core_y0 $row_height]
place_run $middle_run [expr {($die_width - [run_width $middle_run]) / 2.0}] $middle_base R0

# Row S: mirrored on the core's bottom, pins up into band B
set south_run [lmap pattern $row_south {find_macro $pattern}]
place_run $south_run $row_south_x $core_y0 MX

# Every macro must be in a row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is in no row"
  }
}

# Keep-outs: the pin edge gets the wider channel. Rows are cut round the
# macros, and placement blockages keep cells out of the pin channels.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side
foreach entry $placed_macros {
  lassign $entry inst orientation
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo_side}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo_side}]
  if {$orientation eq "R0"} {
    set y0 [expr {[$box yMin] / double($dbu) - $halo_pin}]
    set y1 [expr {[$box yMin] / double($dbu)}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu) + $halo_pin}]
  }
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
