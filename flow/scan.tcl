# Scan flops: every flop but the TAP's takes its scan twin

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set plain_patterns {u_tap.* u_tap/* u_tap_reset_sync*}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $name"
  }
  return $net
}

set scan_enable [find_net scan_en]
set scan_mode_net [find_net scan_mode]
set or_master [$db findMaster sg13g2_or2_1]

# Flops that take SRAM read data shift under scan_en | scan_mode, one OR gate
# per macro, so that they also hold in capture, where the macro's output is
# unknown
set read_enable {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net_name "[$inst getName]_scan_enable"
  set gate [odb::dbInst_create $block $or_master "[$inst getName]_scan_or"]
  set net [odb::dbNet_create $block $net_name]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $net
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        dict set read_enable [[$load getInst] getName] $net
      }
    }
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  # nets of the old flop, by pin
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  # The twin keeps the flop's name and nets. Its scan input is tied to its own
  # output until the chains are stitched after global placement.
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $net
    dict set nets Q $net
  }
  [$twin findITerm SCD] connect [dict get $nets Q]
  if {[dict exists $read_enable $name]} {
    [$twin findITerm SCE] connect [dict get $read_enable $name]
  } else {
    [$twin findITerm SCE] connect $scan_enable
  }
  incr swapped
}
puts "scan: $swapped flops swapped to their twins, $kept kept plain, [dict size $read_enable] on SRAM read data"
