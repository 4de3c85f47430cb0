# Pins: samples and clock on the north edge, bins on the south edge, ring,
# TAP and scan on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# West ends of rows N and S, where their pins must stop
set north_start $die_width
set south_start $die_width
foreach entry $placed_macros {
  lassign $entry inst orientation
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  if {$orientation eq "MX"} {
    set south_start [expr {min($south_start, $x)}]
  } elseif {[[$inst getBBox] yMax] / double($dbu) > $die_height / 2.0} {
    set north_start [expr {min($north_start, $x)}]
  }
}
set third [expr {$die_width / 3.0}]
set north_end [expr {min($north_start - $halo_side, $third)}]
set south_end [expr {min($south_start - $halo_side, $third)}]
set middle [expr {$die_width / 2.0}]

set_io_pin_constraint -pin_names [get_ports $sample_pins] -region [format "top:%.2f-%.2f" 20.0 $north_end]
set_io_pin_constraint -pin_names [get_ports $clock_pins] -region [format "top:%.2f-%.2f" [expr {$middle - 8.0}] [expr {$middle + 8.0}]]
set_io_pin_constraint -pin_names [get_ports $bin_pins] -region [format "bottom:%.2f-%.2f" 20.0 $south_end]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2
