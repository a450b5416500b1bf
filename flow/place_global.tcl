# Global placement of marten_corr in fences, then the scan chains

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $stage_dir/2_floorplan.odb
set_layers

set block [ord::get_db_block]

# Bank groups: each bank's flops, its sample leaves and nodes, and the logic that feeds only them
proc bank_group {name patterns} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }

    # Walk back through gates whose every load is already a member
    set pending [dict keys $members]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set inst [lindex $pending $index]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            set net [$input getNet]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set gate [$driver getInst]
                set master [[$gate getMaster] getName]
                if {[dict exists $members $gate] || [$gate isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} $master]} {
                    continue
                }
                set exclusive 1
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$output getNet] getBTerms]]} {
                        set exclusive 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                            set exclusive 0
                            break
                        }
                    }
                }
                if {$exclusive} {
                    dict set members $gate 1
                    lappend pending $gate
                }
            }
        }
    }

    set group [odb::dbGroup_create $block $name]
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [dict keys $members] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    utl::report [format "place: group %s, %d cells, %.0f um2" $name [dict size $members] $area]
    return $group
}

# Bank fences: the bank band (40 to 150 of the 250 um plan) split at the centre line, with the
# code chain in a channel between them. Each fence is cut into strips with a free row between them,
# so that repair and clock buffers can sit among the lag cells.
set core [$block getCoreArea]
set band_left [expr {[$core xMin] + round(40.0 / 250.0 * [$core dx])}]
set band_right [expr {[$core xMin] + round(150.0 / 250.0 * [$core dx])}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set total_rows [expr {[$core dy] / $row_height}]
set centre_row [expr {$total_rows / 2}]
set channel_rows 4
set strip_rows 14
set gap_rows 1

proc bank_fence {group first_row last_row} {
    global block band_left band_right row_height strip_rows gap_rows core
    set region [odb::dbRegion_create $block "[$group getName]_fence"]
    $region setRegionType EXCLUSIVE
    for {set row $first_row} {$row + $strip_rows <= $last_row} {incr row [expr {$strip_rows + $gap_rows}]} {
        set bottom [expr {[$core yMin] + $row * $row_height}]
        odb::dbBox_create $region $band_left $bottom $band_right [expr {$bottom + $strip_rows * $row_height}]
    }
    $region addGroup $group
}

set x_bank [bank_group x_bank {u_corr.u_x_bank.* u_corr.u_tree.x_leaf_* u_corr.u_tree.x_node_*}]
set y_bank [bank_group y_bank {u_corr.u_y_bank.* u_corr.u_tree.y_leaf_* u_corr.u_tree.y_node_*}]
bank_fence $x_bank [expr {$centre_row + $channel_rows}] [expr {$total_rows - 1}]
bank_fence $y_bank 1 [expr {$centre_row - $channel_rows}]

# The placer counts every blockage against each fence, so the macro keep-outs are lifted for global
# placement and restored for legalization
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# Global placement, timing-driven. CI's placement only feeds the early checks (constraints, taps, macros,
# supplies, floorplan rules), so it leaves out the timing-driven passes, which take half an hour here.
set timing_driven {-timing_driven}
if {[info exists ::env(GPL_TIMING_DRIVEN)] && !$::env(GPL_TIMING_DRIVEN)} {
    set timing_driven {}
}
global_placement {*}$timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach box $keep_outs {
    odb::dbBlockage_create $block {*}$box
}

# The fences guide global placement only. The legalizer crashes on grouped cells with padding, and
# repair and clock buffers belong to no group, so the banks stay where the placer put them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains from the placed flops
scan_stitch $stage_dir/scan_chains.txt
global_connect

report_design_area
write_db $stage_dir/3_1_gpl.odb
