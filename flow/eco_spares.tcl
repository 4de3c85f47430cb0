# Spare query and net lookup for a metal-only ECO on the final database,
# sourced by the ECO's own stage (eco/README.rst)

proc eco_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc eco_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The nearest spare of a master whose output drives nothing, and its distance
# in database units
proc eco_spare {block master_name x y} {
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
    error "eco: no free $master_name spare"
  }
  return [list $best $best_distance]
}
