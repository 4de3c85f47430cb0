# Extracted wires of the routed layout for the ECO stage. Extraction runs in
# a session of its own because it drops the router's patches from the
# database it runs on.
source flow/settings.tcl
read_db $build_dir/5_route.odb
source flow/via_rc.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
