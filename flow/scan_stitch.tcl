# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops by place; a chain must not end on a synchronizer's first stage,
# whose output the crossing checks want to see only in its own domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

set tck_net [[$block findBTerm tck] getNet]
set core_x0 [[$block getCoreArea] xMin]
set first_stage_pattern {*sync*stage?0?*}

# One chain to each horizontal strip of equal flop count. It runs east through
# the lower half of the strip and back west through the upper half, so both
# of its ends lie near the scan pins on the west edge.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]
  set order [lmap entry $order {lindex $entry 0}]
  if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  # scan_in is retimed on tck, the TAP's branch, and enters through a lockup
  # latch that is open while tck is low, because the chain's flops take tck
  # later, through the root muxes. The last flop leaves through a tck flop.
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set y [lindex [[lindex $order 0] getLocation] 1]
  set tie [new_cell sg13g2_tiehi scan_tie_$chain $core_x0 $y]
  set tie_net [net_of $tie L_HI]
  set retime_in [new_cell sg13g2_dfrbpq_1 scan_in_retime_$chain $core_x0 $y]
  set lockup [new_cell sg13g2_dllrq_1 scan_in_lockup_$chain $core_x0 $y]
  set retime_out [new_cell sg13g2_dfrbpq_1 scan_out_retime_$chain $core_x0 $y]
  foreach cell [list $retime_in $retime_out] {
    attach $cell CLK $tck_net
    attach $cell RESET_B $tie_net
  }
  attach $lockup GATE_N $tck_net
  attach $lockup RESET_B $tie_net
  attach $retime_in D [$in_port getNet]
  attach $lockup D [net_of $retime_in Q]

  # the chain
  set previous [net_of $lockup Q]
  foreach flop $order {
    attach $flop SCD $previous
    set previous [net_of $flop Q]
  }
  attach $retime_out D $previous

  # scan_out[i] keeps the buffer that synthesis put on its constant
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
    attach $driver A [net_of $retime_out Q]
  } else {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    attach $retime_out Q $out_net
  }
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Ties that nothing reads any more
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] < 2} {
      odb::dbInst_destroy $inst
    }
  }
}

# Port buffers for the scan inputs, which had no loads before
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell sg13g2_buf_4 -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}
