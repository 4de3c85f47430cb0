# The kit's extraction rules are nominal only. Sign-off times the slow corner
# at 12% more capacitance and the fast one at 12% less, with the same
# resistance, by scaling the SPEF's capacitance unit, so the corner files are
# written the same way from the nominal one.
proc write_corner_spefs {dir design} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set nominal [open $dir/${design}_typ.spef r]
    set scaled [open $dir/${design}_$corner.spef.part w]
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
      error "no C_UNIT line in $dir/${design}_typ.spef"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file rename -force $dir/${design}_$corner.spef.part $dir/${design}_$corner.spef
  }
}
