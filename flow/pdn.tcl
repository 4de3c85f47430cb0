# Power grid: Metal1 rails, Metal5 east-west, TopMetal1 north-south

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip feeds each rail at supply_taps points on the horizontal centre
# line, at x = (2i+1) W / (2 supply_taps). TopMetal1 straps come in VDD and
# VSS pairs at a pitch that divides the tap spacing, so that one pair
# straddles every tap. The pitch is rounded to 10 nm, which moves the last
# pair by a few tens of nanometres at most. Offsets count to strap centres.
set tap_spacing [expr {$die_width / $supply_taps}]
set tm1_pitch [expr {round(100.0 * $tap_spacing / $strap_tm1_per_tap_pitch) / 100.0}]
set tm1_first [expr {$tap_spacing / 2.0 - ($strap_tm1_spacing + $strap_tm1_width) / 2.0}]
set tm1_offset [expr {round(100.0 * fmod($tm1_first - $core_margin, $tm1_pitch)) / 100.0}]
set tm1_gap [expr {$strap_tm1_spacing + $strap_tm1_width}]

# Metal5 straps lie midway between two rails, with VSS half a pitch above VDD.
set m5_offset [expr {$row_height * ($strap_m5_first_row + 0.5)}]
set m5_spacing [expr {$strap_m5_pitch / 2.0 - $strap_m5_width}]

# Narrow Metal4 straps under the TopMetal1 ones take the rails up to Metal5.
# Without them the grid builder finds the rails cut off from Metal5, which
# runs parallel to them, and the rails' stacks straight to TopMetal1 would
# block the Metal5 straps' own vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -spacing [expr {$tm1_gap - $strap_m4_width}] \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -spacing $m5_spacing \
  -pitch $strap_m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: their supplies are Metal4 bars (VDD! low, VDDARRAY! high, VSS!
# between), crossed by denser Metal5 straps over each macro
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Rail pieces cut short by macros can end far from the next Metal4 strap, so
# short straps feed their ends.
pdngen -feed_rail_ends
