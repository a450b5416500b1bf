# Second engineering change on the routed database of marten_corr, after the first one's wires are extracted:
# setup by sizing and Vt only, hold in both modes, then the whole block routed again in detail.
#
# The first change estimates the nets that it repairs from their Steiner trees, which can be far from their
# wires: in release 1.2 a slew buffer that it added drove 122 sinks, and the wire to the farthest one took
# 65 ps more than its Steiner tree gave, so the peak search missed setup by 17.1 ps on the extracted wires.
# Here the resizer keeps its own choice on a routed block and estimates changed nets from their global
# routes. No buffers are added for setup and no gates cloned, since building a buffer tree from global
# routes failed on this database (RSZ-0074, a route to one of four pins).

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Parasitics extracted from the first change's wires in a session of their own
read_spef -corner slow $stage_dir/5_eco.spef
read_spef -corner fast $stage_dir/5_eco.spef
report_stage eco2_before

# Place and master of every cell before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Scan flops on paths short of the setup margin take their SLVT twin in place, as in the first change
set swapped 0
set seen [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -slack_max 15] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[regexp {^(SDFH[A-Za-z0-9]*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base vt]} {
            set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$fast eq "NULL"} {
                error "eco2: no SLVT twin of [[$inst getMaster] getName]"
            }
            $inst swapMaster $fast
            incr swapped
        }
    }
}
utl::report "eco2: $swapped scan flops on paths short of the setup margin take their SLVT twin"

repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 10 -allow_setup_violations
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 10 -allow_setup_violations
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and changed cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
utl::report "eco2: $changed cells new, resized or moved"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco2.rpt

# Every wire is taken up and the block routed again from the global routes, as in the first change;
# the stage fails on any violation
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::report "eco2: $cleared nets lose their wires and are routed again"
file delete -force $stage_dir/reports/eco2_drc.rpt
detailed_route -output_drc $stage_dir/reports/eco2_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set report [open $stage_dir/reports/eco2_drc.rpt]
set violations [regexp -all {bbox = } [read $report]]
close $report
if {$violations > 0} {
    error "eco2: detailed route left $violations violations, see $stage_dir/reports/eco2_drc.rpt"
}
utl::report "eco2: detailed route left no violations"
check_antennas -report_file $stage_dir/reports/eco2_antennas.rpt

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $stage_dir/5_eco2.odb
