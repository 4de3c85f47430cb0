# Decap and fill in every free site, placed ahead of detailed routing so that
# the router sees their Metal1
source flow/settings.tcl

filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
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
