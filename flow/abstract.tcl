# Hand-off views of the final layout that need no timing model
source flow/settings.tcl
read_db $build_dir/6_final.odb

set view_dir $build_dir/views
file mkdir $view_dir

# The chip routes over the block only on TopMetal2, so every layer that the
# block uses is closed over the whole outline, and the pins and the supply
# straps on TopMetal1 stay open.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# Netlists
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_pg.v

# Extraction with the technology LEF's cut resistances, as in sign-off
source flow/via_rc.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_typ.spef

# The kit's rules are nominal only. Sign-off times the slow corner at 12%
# more capacitance and the fast one at 12% less, with the same resistance,
# by scaling the SPEF's capacitance unit, so the corner files are written
# the same way.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set nominal [open $view_dir/${design}_typ.spef r]
  set scaled [open $view_dir/${design}_$corner.spef w]
  fconfigure $nominal -translation binary
  fconfigure $scaled -translation binary
  set found 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $scaled "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set found 1
      break
    }
    puts $scaled $line
  }
  if {!$found} {
    error "no C_UNIT line in $view_dir/${design}_typ.spef"
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
