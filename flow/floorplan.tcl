# Floorplan: die, rows, macros, pins, power grid and scan flops
source flow/settings.tcl
source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
source flow/rc.tcl

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl
set_routing_layers -signal Metal2-Metal5

source flow/macros.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/pdn.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
write_verilog $build_dir/2_floorplan.v
