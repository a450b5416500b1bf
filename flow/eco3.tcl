# Third engineering change on the routed database of marten_corr: transition at far sinks, then timing, then the
# whole block routed again in detail.
#
# Release 1.2's global placement scattered some lane write-side registers over the die (lane 0's ram_wdata[17]
# at x 121 um, y 3 um, against its SRAM at the west edge), so a few clock leaves of the lane trees and of hclk
# run 150 um and more: 99 register clock pins were over sign-off's 60 ps at TT, up to 154 ps. A data net of
# 65 sinks reached 337 ps at FF against Liberty's 320 ps. Neither is seen by repair_design, which sizes for the
# slow corner and does not split clock nets. Here the far sinks of each such net are gathered in groups of
# nearby pins, and each group gets a buffer of its own at its centre.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_eco2.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Parasitics extracted from the second change's wires in a session of their own
read_spef -corner slow $stage_dir/5_eco2.spef
read_spef -corner fast $stage_dir/5_eco2.spef
report_stage eco3_before

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Centre of a pin's cell, in microns
proc pin_xy {pin} {
    global micron
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Pins of one net in groups whose members lie within radius (um, Manhattan) of the group's first pin, and
# at most 24 in a group
proc pin_groups {pins radius} {
    set items {}
    foreach pin $pins {
        lappend items [list $pin {*}[pin_xy $pin]]
    }
    set items [lsort -real -index 1 $items]
    set groups {}
    while {[llength $items] > 0} {
        lassign [lindex $items 0] -> x0 y0
        set group {}
        set rest {}
        foreach item $items {
            lassign $item pin x y
            if {abs($x - $x0) + abs($y - $y0) <= $radius} {
                lappend group $item
            } else {
                lappend rest $item
            }
        }
        # At most 24 pins a buffer, in rows from south to north
        set group [lsort -real -index 2 $group]
        for {set first 0} {$first < [llength $group]} {incr first 24} {
            lappend groups [lrange $group $first [expr {$first + 23}]]
        }
        set items $rest
    }
    return $groups
}

# One buffer for each group of a net's far pins, at the group's centre
proc buffer_groups {kind pins_by_net cell radius} {
    set count 0
    dict for {net pins} $pins_by_net {
        foreach group [pin_groups $pins $radius] {
            set sx 0.0
            set sy 0.0
            set loads {}
            foreach item $group {
                lassign $item pin x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend loads $pin
            }
            set n [llength $group]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
                -buffer_name ${kind}_slew -net_name ${kind}_slew_net]
            if {[catch {get_full_name $buffer} name]} {
                set name "a buffer"
            }
            utl::report [format "eco3: %s for %d pins of %s at (%.1f, %.1f)" $name $n $net \
                [expr {$sx / $n}] [expr {$sy / $n}]]
            incr count
        }
    }
    return $count
}

# Register and SRAM clock pins over 50 ps at any corner (sign-off allows 60 ps at TT; SS is slower)
set clock_pins [dict create]
set over 0
foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max_rise] <= 50.0} {
        continue
    }
    incr over
    dict lappend clock_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set added [buffer_groups clock $clock_pins BUFx16f_ASAP7_75t_SL 20.0]
utl::report "eco3: $over clock pins over 50 ps on [dict size $clock_pins] nets; $added clock buffers"

# Data pins over 300 ps at any corner (Liberty allows 320 ps)
set data_pins [dict create]
set over 0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_clock] || [get_property $pin slew_max_rise] <= 300.0} {
        continue
    }
    incr over
    dict lappend data_pins [get_full_name [get_nets -of_objects $pin]] $pin
}
set added [buffer_groups data $data_pins BUFx12f_ASAP7_75t_SL 20.0]
utl::report "eco3: $over data pins over 300 ps on [dict size $data_pins] nets; $added buffers"

# Only new and changed cells move in legalisation
proc legalise_changed {} {
    global block before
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
}
legalise_changed

# Timing after the new buffers, as in the second change. Changed nets are estimated from their global
# routes, as the resizer does on a routed block; the source is named only now, since with it set
# insert_buffer legalises at once and crashed (SIGFPE in dpl::Opendp::pointOffMacro).
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 10 -allow_setup_violations
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 10 -allow_setup_violations
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

report_check_types -max_slew -violators -digits 1
legalise_changed

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
utl::report "eco3: $changed cells new, resized or moved"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco3.rpt

# Every wire is taken up and the block routed again from the global routes; the stage fails on any violation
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
utl::report "eco3: $cleared nets lose their wires and are routed again"
file delete -force $stage_dir/reports/eco3_drc.rpt
detailed_route -output_drc $stage_dir/reports/eco3_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set report [open $stage_dir/reports/eco3_drc.rpt]
set violations [regexp -all {bbox = } [read $report]]
close $report
if {$violations > 0} {
    error "eco3: detailed route left $violations violations, see $stage_dir/reports/eco3_drc.rpt"
}
utl::report "eco3: detailed route left no violations"
check_antennas -report_file $stage_dir/reports/eco3_antennas.rpt

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $stage_dir/5_eco3.odb
