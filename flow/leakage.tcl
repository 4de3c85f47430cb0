# Leakage of the final layout at one corner (VIEW_CORNER = slow, typ or fast)
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Standard cells from the flow platform's Liberty, as in sign-off's power
read_db $build_dir/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach name $sram_names {
  read_liberty $kit_dir/sg13g2_sram/lib/${name}_$sram_corner.lib
}

# Leakage needs no wires and no activity. Without constraints every input is
# at the timer's default probability, so the state-dependent tables are
# averaged the same way at every corner.
report_power -digits 4 > $build_dir/leakage_$corner.rpt
