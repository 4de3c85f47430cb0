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

# Corner files scaled as sign-off scales them
source flow/spef_corners.tcl
write_corner_spefs $view_dir $design
