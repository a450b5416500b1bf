# Hold of the final database at the fast corner loaded alone, as sign-off loads it, in one mode a session.
# Run with FLOW_MODE=func or shift. With both corners loaded, the final report reads port hold up to 23 ps
# better than this. The cell views are those of the hand-off (tools/handoff_setup.tcl), whose clock-gate
# copies let a gate held open by test_mode pass its edge, so that the gated registers are timed in shift.

source $::env(PROJECT_ROOT)/tools/handoff_setup.tcl
set ::clock_tree_built 1
set stage_dir $::env(STAGE_DIR)
set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
    error "final_hold.tcl: no mode '$mode'"
}
set ::env(SIGNOFF_MODE) $mode
set work_dir $stage_dir/final_hold_$mode
file mkdir $work_dir $stage_dir/reports

# The SDC picks each port budget's reference register by its arrival, so it is read once the SPEF is in;
# a load that the SDC sets after the SPEF is timed wrongly until the SPEF is read again.
read_corner_liberty fast $work_dir
read_routed_block $stage_dir/6_final.odb $stage_dir/6_final.spef
read_sdc [need_file $::env(SDC)]
read_spef $stage_dir/6_final.spef

set slack [sta::worst_slack -min]
puts [format "final_hold: mode %s, fast corner alone, worst hold slack %.1f ps" $mode $slack]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $stage_dir/reports/final_hold_${mode}_fast.rpt
