# Placement of marten_corr: global, scan chains, repair, detailed

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $stage_dir/2_floorplan.odb
set_layers

# Global placement, timing-driven
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains from the placed flops
scan_stitch $stage_dir/scan_chains.txt
global_connect

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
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
