# Weak gates on the worst path to each of eco_upsize_endpoints get a larger
# size of their own family. Sign-off's extraction reads these paths, which
# drive long wires with single-strength gates, up to 0.15 ns slower than the
# flow's, so the setup repair does not see them.
set larger {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_or3_1 sg13g2_or3_2
}
foreach endpoint $eco_upsize_endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "eco_upsize: no path to $endpoint"
  }
  set resized 0
  set buffered 0
  foreach path_pin [[$path_end path] pins] {
    if {[get_property $path_pin direction] ne "output" || [get_property $path_pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $path_pin]
    set master [get_property $cell ref_name]
    set net [get_nets -of_objects $path_pin]
    if {[dict exists $larger $master]} {
      replace_cell $cell [dict get $larger $master]
      incr resized
      lappend eco_nets [get_full_name $net]
    } elseif {[get_property $path_pin slew_max] > $eco_buffer_slew} {
      # no larger size: a buffer after the gate drives the long wire
      set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $eco_buffer_cell -buffer_name eco_buffer \
        -net_name eco_buffer]
      incr buffered
      lappend eco_nets [get_full_name $net]
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend eco_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  puts "eco_upsize: $endpoint, $resized gates resized, $buffered nets buffered"
}
