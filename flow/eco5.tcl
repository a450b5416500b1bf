# Fifth engineering change on the routed database of marten_corr: lane clock skew by threshold voltage,
# transition on nets that the fourth change's routing slowed, timing, and the whole block routed again.
#
# The fourth change hung the far lane sinks' buffers higher up their trees on an estimate of 0.65 ps/um of
# wire. The root nets' wires were faster than that: on release 1.2 those sinks came out at 139.5 to
# 150.8 ps at SS against 169.8 to 221.4 ps for the rest of rx0_clk (skew 81.9 ps against 80), and at
# 140.2 to 142.6 ps on rx1_clk (78.4 ps). Here each such buffer that drives a sink more than 70 ps
# before its lane's latest one takes a slower threshold-voltage flavour of the same cell, the slowest
# that keeps its sinks no later than the lane's latest, timed on the extracted wires. The flavours
# share one layout.
#
# The fourth change's routing also rerouted a 122-load net in the peak search (load_slew15641, all its
# loads within 17 x 11 um) so that its far pins saw 353 ps at SS against 320 ps, and the slow edge cost
# 142 ps in a NAND2 on the worst setup path (-9.6 ps). Here a net with a pin over 270 ps at SS and more
# than 48 loads gets its loads gathered in groups within 20 um, at most 24 to a group, each group
# behind a strong buffer at its centre; a net with fewer loads gets one buffer beside a weak driver or
# halfway from a strong one, as in the fourth change.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_eco4.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics extracted from the fourth change's wires in a session of their own
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
read_spef -corner slow $stage_dir/5_eco4.spef
read_spef -corner fast $stage_dir/5_eco4.spef
report_stage eco5_before

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Register and SRAM clock pins of one clock with their late arrivals (the slow corner's)
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [get_pins -hierarchical -filter "is_clock" *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set names {}
        foreach c [get_property $pin clocks] {
            if {$c ne "" && $c ne "NULL"} {
                lappend names [get_name $c]
            }
        }
        if {$clock in $names} {
            lappend sinks [list $pin [get_property $pin arrival_max_rise]]
        }
    }
    if {![llength $sinks]} {
        error "eco5: no sinks of $clock"
    }
    return $sinks
}

proc report_lane_skew {label} {
    foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk} {
        set arrivals [lsort -real [lmap sink [clock_sinks $clock] {lindex $sink 1}]]
        utl::report [format "eco5 %s: %s %d sinks, %.1f to %.1f ps at SS, skew %.1f ps" $label $clock \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
report_lane_skew before

# Earliest and latest arrival at the sinks that one buffer drives
proc driven_span {buffer} {
    set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

set window 70.0
set swapped 0
foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk} {
    set sinks [clock_sinks $clock]
    set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set floor [expr {$latest - $window}]
    set early [dict create]
    foreach sink $sinks {
        lassign $sink pin arrival
        if {$arrival >= $floor} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "" || ![regexp {^clock_slew} [$buffer getName]]} {
            utl::report [format "eco5: %s at %.1f ps is not behind a far-sink buffer; left" [get_full_name $pin] $arrival]
            continue
        }
        dict set early [$buffer getName] $buffer
    }
    dict for {name buffer} $early {
        set original [[$buffer getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $original -> base vt]} {
            utl::report "eco5: $name is $original, which has no flavours here; left"
            continue
        }
        lassign [driven_span $buffer] first_before last_before
        # Slowest flavour first; keep the first whose sinks stay no later than the lane's latest
        set chosen $original
        foreach flavour {R L SL} {
            set master [$db findMaster ${base}$flavour]
            if {$master eq "NULL"} {
                error "eco5: no master ${base}$flavour"
            }
            $buffer swapMaster $master
            lassign [driven_span $buffer] first last
            if {$last <= $latest} {
                set chosen ${base}$flavour
                break
            }
        }
        $buffer swapMaster [$db findMaster $chosen]
        lassign [driven_span $buffer] first last
        if {$chosen ne $original} {
            incr swapped
        }
        utl::report [format "eco5: %s (%s) %s to %s: sinks %.1f-%.1f ps to %.1f-%.1f ps (lane latest %.1f, floor %.1f)" \
            $name $clock $original $chosen $first_before $last_before $first $last $latest $floor]
    }
}
utl::report "eco5: $swapped far-sink clock buffers take a slower flavour"

report_lane_skew after

# Centre of a cell, in microns
proc inst_xy {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
set micron [$block getDbUnitsPerMicron]

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_xy {pin} {
    return [inst_xy [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
}

# Pins in groups whose members lie within radius (um, Manhattan) of the group's first pin, at most 24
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
        set group [lsort -real -index 2 $group]
        for {set first 0} {$first < [llength $group]} {incr first 24} {
            lappend groups [lrange $group $first [expr {$first + 23}]]
        }
        set items $rest
    }
    return $groups
}

# Data nets with a pin over 270 ps at any corner
set strong {^(BUFx(1[0-9]|2[0-9])|BUFx12f|BUFx16f|BUFx24)}
set nets [dict create]
set net_objects [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_clock]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 270.0} {
        continue
    }
    set sta_net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $sta_net] [list $pin $slew]
    dict set net_objects [get_full_name $sta_net] $sta_net
}
set added 0
dict for {net_name over} $nets {
    set sta_net [dict get $net_objects $net_name]
    set net [sta::sta_to_db_net $sta_net]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        utl::report "eco5: $net_name is driven by a port; left"
        continue
    }
    set loads [get_pins -of_objects $sta_net -filter "direction == input"]
    set worst [tcl::mathfunc::max {*}[lmap item $over {lindex $item 1}]]
    if {[llength $loads] > 48} {
        # Every load in a group behind a buffer at the group's centre
        set groups [pin_groups $loads 20.0]
        foreach group $groups {
            set sx 0.0
            set sy 0.0
            foreach item $group {
                set sx [expr {$sx + [lindex $item 1]}]
                set sy [expr {$sy + [lindex $item 2]}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [lmap item $group {lindex $item 0}] \
                -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name fanout_split -net_name fanout_split_net
            incr added
        }
        utl::report [format "eco5: %s (%s, %d loads, %d pins over 270 ps, worst %.1f ps): %d groups, a buffer each" \
            $net_name [[$driver getMaster] getName] [llength $loads] [llength $over] $worst [llength $groups]]
        continue
    }
    set origin [inst_xy $driver]
    if {[regexp $strong [[$driver getMaster] getName]]} {
        # Halfway from the driver to the far pins, for every load nearer to that point than to the driver
        set sx 0.0
        set sy 0.0
        foreach item $over {
            lassign [pin_xy [lindex $item 0]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $over]
        set point [list [expr {([lindex $origin 0] + $sx / $n) / 2.0}] [expr {([lindex $origin 1] + $sy / $n) / 2.0}]]
        set chosen {}
        foreach pin $loads {
            set xy [pin_xy $pin]
            if {[distance $xy $point] < [distance $xy $origin]} {
                lappend chosen $pin
            }
        }
        set where "halfway"
    } else {
        set point $origin
        set chosen $loads
        set where "beside its driver"
    }
    if {![llength $chosen]} {
        utl::report "eco5: $net_name has no load to move behind a buffer; left"
        continue
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $chosen -location $point \
        -buffer_name slew_fix -net_name slew_fix_net
    incr added
    utl::report [format "eco5: %s (%s, %d pins over 270 ps, worst %.1f ps): a buffer %s for %d of %d loads" \
        $net_name [[$driver getMaster] getName] [llength $over] $worst $where [llength $chosen] [llength $loads]]
}
utl::report "eco5: $added buffers on data nets"

# Only new and changed cells move in legalisation; a threshold-voltage swap keeps its place
proc legalise_changed {} {
    global block before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
                && [regsub {_(SL|L|R)$} [lindex [dict get $before $name] 1] ""] eq [regsub {_(SL|L|R)$} [[$inst getMaster] getName] ""]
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

# Timing as in the fourth change; changed nets are estimated from their global routes, the source named
# only after the buffers are in
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 15 -allow_setup_violations
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 15 -allow_setup_violations
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning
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
utl::report "eco5: $changed cells new, resized or moved"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco5.rpt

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
utl::report "eco5: $cleared nets lose their wires and are routed again"
file delete -force $stage_dir/reports/eco5_drc.rpt
detailed_route -output_drc $stage_dir/reports/eco5_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set report [open $stage_dir/reports/eco5_drc.rpt]
set violations [regexp -all {bbox = } [read $report]]
close $report
if {$violations > 0} {
    error "eco5: detailed route left $violations violations, see $stage_dir/reports/eco5_drc.rpt"
}
utl::report "eco5: detailed route left no violations"
check_antennas -report_file $stage_dir/reports/eco5_antennas.rpt

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $stage_dir/5_eco5.odb
