# Parasitics of a routed database, written from a session of its own
#   EXTRACT_STAGE=5_route (for the engineering change) or 6_final

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage_dir/$stage.odb
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$stage.spef
