# Pins: every signal pin where release 1.1 has it (flow/pin_table.tcl), so
# that a new release drops into the chip's floorplan in place of 1.1. The
# samples and clock are on the north edge, the bins on the south edge, and
# the ring, TAP and scan pins on the west edge.

set block [ord::get_db_block]
source flow/pin_table.tcl
set placed {}
foreach entry $pin_table {
  lassign $entry name layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: the table's $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] is not in the pin table"
  }
}
puts "pins: [llength $placed] placed from the table"
