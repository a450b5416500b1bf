# Timing of the final database on its own extracted parasitics, in both modes

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# The SPEF is read for each corner: extracted in this session with both corners loaded, fast-corner hold
# read 35 ps worse than sign-off's
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    if {$mode eq "func"} {
        load_stage $stage_dir/6_final.odb
        read_spef -corner slow $stage_dir/6_final.spef
        read_spef -corner fast $stage_dir/6_final.spef
    } else {
        read_sdc $::env(SDC)
    }
    utl::report "final_report: mode $mode"
    report_stage final_$mode
    report_worst_slack -min -digits 1
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/final_electrical.rpt
report_cell_usage
