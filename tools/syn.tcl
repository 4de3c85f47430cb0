# Synthesis of ins at the slow corner: gatesyn tools/syn.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

set_thread_count 8

# Libraries, standard cells first because the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name $sram_names {
  read_liberty $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach name $sram_names {
  read_lef $kit/sg13g2_sram/lef/$name.lef
}

# Scan flops come in after the floorplan, clock gates only where the RTL
# places them, and the hold cells never.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_dfrbp_2}

# Registers stay as the RTL names them, with their true polarity, so that the
# rtl check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# With SYN_UNITS naming modules, those stay apart and the run only reports
# cells and area by unit
set units {}
if {[info exists ::env(SYN_UNITS)]} {
  set units $::env(SYN_UNITS)
  set_keep_hierarchy {*}$units
}

read_rtl -top ins {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

if {[llength $units]} {
  synthesize
  report_cell_usage > $out_dir/unit_cells.txt
} else {
  synthesize -stages $out_dir/stages
  report_results > $out_dir/results.txt
  report_cell_usage > $out_dir/cells.txt
  report_design_area > $out_dir/area.txt
  report_checks -path_count 10 > $out_dir/paths.txt
  write_netlist $out_dir/ins.v
}
