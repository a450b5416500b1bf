# Placement of marten_corr after the global step: port buffers, repair and legal placement

source $::env(FLOW_DIR)/common.tcl
load_stage $stage_dir/3_1_gpl.odb
set_layers

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Setup repair, with margin for the tree and routing
repair_timing -setup -setup_margin 20 -repair_tns 100
global_connect

# Legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/place_electrical.rpt
report_cell_usage
write_db $stage_dir/3_place.odb
