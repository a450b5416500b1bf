# Fourth engineering change on the routed database of marten_corr: lane clock skew, transition at the far
# end of long data nets, then timing with more hold margin, and the whole block routed again in detail.
#
# The third change buffered far clock sinks at the sinks themselves. On release 1.2 the lane registers
# that global placement scattered over the die (lane 0's ram_wdata[17] at x 121 um, y 3 um; lane 1's
# write_pointer[4] at x 213 um) then took 240 to 258 ps of clock at SS, against 159 to 214 ps for the
# rest of their lane: rx0_clk and rx1_clk skew was 94.0 and 99.1 ps against the requirement's 80 ps,
# and a lane 0 path into u_rx0_rst's first stage, clocked at 239 ps, missed hold at FF by 1.2 ps. The
# delay of such a sink is a long leaf wire (66 ps over 90 um at SS) behind a leaf buffer. Here each far
# sink's buffer takes its clock from a net higher up its own tree, the lowest one at which the estimate
# below brings it within 60 ps of the lane's earliest sink, so it skips one or two buffers.
#
# The third change's data buffers sat at the far group of pins and left the long wire on the weak
# driver: two of them saw 331 and 336 ps at SS, and a flop's D pin 332 ps, against 320 ps. Here a
# weak driver of a net with a pin over 290 ps at SS gets a strong buffer beside it; a strong driver
# gets one halfway to the far pins.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_eco3.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Parasitics extracted from the third change's wires in a session of their own
read_spef -corner slow $stage_dir/5_eco3.spef
read_spef -corner fast $stage_dir/5_eco3.spef
report_stage eco4_before

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Centre of a cell, in microns
proc inst_xy {inst} {
    global micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Driving cell of a database net, or NULL for a port net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The one input pin of a buffer
proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco4: [$inst getName] has no input"
}

# Register and SRAM clock pins of one clock, with their slow-corner arrivals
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
        error "eco4: no sinks of $clock"
    }
    return $sinks
}

proc report_lane_skew {label} {
    foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk} {
        set arrivals [lsort -real [lmap sink [clock_sinks $clock] {lindex $sink 1}]]
        utl::report [format "eco4 %s: %s %d sinks, %.1f to %.1f ps at SS, skew %.1f ps" $label $clock \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
report_lane_skew before

# Far sinks of the lane clocks: each buffer of the third change whose sinks arrive more than 60 ps after
# the lane's earliest sink takes its clock from the lowest net up its tree at which the estimate meets
# that. Estimate: the new driver's output arrival, 0.65 ps/um of wire to the buffer (release 1.2's leaf
# wires took 0.41 to 0.73 ps/um at SS), and the buffer's own delay and wire as now. Only buffers are
# skipped, never the port net's driver chain up to the port itself.
set lane_window 60.0
set wire_rate 0.65
set hoisted 0
foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk} {
    set sinks [clock_sinks $clock]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set limit [expr {$earliest + $lane_window}]
    set late [dict create]
    foreach sink $sinks {
        lassign $sink pin arrival
        if {$arrival <= $limit} {
            continue
        }
        set buffer [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
        if {$buffer eq "NULL" || ![regexp {^clock_slew} [$buffer getName]]} {
            utl::report [format "eco4: %s at %.1f ps is not behind a far-sink buffer; left" [get_full_name $pin] $arrival]
            continue
        }
        set name [$buffer getName]
        if {![dict exists $late $name] || [dict get $late $name] < $arrival} {
            dict set late $name $arrival
        }
    }
    dict for {name worst} $late {
        set buffer [$block findInst $name]
        set input [buffer_input $buffer]
        set input_arrival [get_property [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"] \
            arrival_max_rise]
        set tail [expr {$worst - $input_arrival}]
        set here [inst_xy $buffer]
        set choice ""
        set driver [net_driver [$input getNet]]
        while {$driver ne "NULL" && [regexp {^BUFx} [[$driver getMaster] getName]]} {
            set parent [[buffer_input $driver] getNet]
            set upper [net_driver $parent]
            if {$upper eq "NULL"} {
                break
            }
            set output [get_pins -of_objects [get_cells [$upper getName]] -filter "direction == output"]
            set estimate [expr {[get_property $output arrival_max_rise] + $wire_rate * [distance [inst_xy $upper] $here] + $tail}]
            set choice [list $parent $estimate [$upper getName]]
            if {$estimate <= $limit} {
                break
            }
            set driver $upper
        }
        if {$choice eq ""} {
            utl::report [format "eco4: %s (%s, sinks at %.1f ps) has no buffer above it to skip" $name $clock $worst]
            continue
        }
        lassign $choice parent estimate upper
        set old [[$input getNet] getName]
        $input disconnect
        $input connect $parent
        incr hoisted
        utl::report [format "eco4: %s (%s) from %s to %s, driven by %s: sinks at %.1f ps, about %.1f ps now (limit %.1f)" \
            $name $clock $old [$parent getName] $upper $worst $estimate $limit]
    }
}
utl::report "eco4: $hoisted far-sink clock buffers take their clock higher up the tree"

# Data nets with a pin over 290 ps at any corner (Liberty and sign-off allow 320 ps)
set strong {^(BUFx(1[0-9]|2[0-9])|BUFx12f|BUFx16f|BUFx24)}
set nets [dict create]
set net_objects [dict create]
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_clock]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 290.0} {
        continue
    }
    set sta_net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $sta_net] [list $pin $slew]
    dict set net_objects [get_full_name $sta_net] $sta_net
}
set added 0
dict for {net_name over} $nets {
    set net [sta::sta_to_db_net [dict get $net_objects $net_name]]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        utl::report "eco4: $net_name is driven by a port; left"
        continue
    }
    set origin [inst_xy $driver]
    set loads [get_pins -of_objects [dict get $net_objects $net_name] -filter "direction == input"]
    if {[regexp $strong [[$driver getMaster] getName]]} {
        # Halfway from the driver to the far pins, for every load nearer to that point than to the driver
        set sx 0.0
        set sy 0.0
        foreach item $over {
            lassign [inst_xy [sta::sta_to_db_inst [get_cells -of_objects [lindex $item 0]]]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $over]
        set point [list [expr {([lindex $origin 0] + $sx / $n) / 2.0}] [expr {([lindex $origin 1] + $sy / $n) / 2.0}]]
        set chosen {}
        foreach pin $loads {
            set xy [inst_xy [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
            if {[distance $xy $point] < [distance $xy $origin]} {
                lappend chosen $pin
            }
        }
        set where "halfway"
    } else {
        # Beside the weak driver, for every load
        set point $origin
        set chosen $loads
        set where "beside its driver"
    }
    if {![llength $chosen]} {
        utl::report "eco4: $net_name has no load to move behind a buffer; left"
        continue
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $chosen -location $point \
        -buffer_name slew_fix -net_name slew_fix_net
    incr added
    set worst [tcl::mathfunc::max {*}[lmap item $over {lindex $item 1}]]
    utl::report [format "eco4: %s (%s, %d pins over 290 ps, worst %.1f ps): a buffer %s for %d of %d loads" \
        $net_name [[$driver getMaster] getName] [llength $over] $worst $where [llength $chosen] [llength $loads]]
}
utl::report "eco4: $added data nets get a buffer"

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

# Timing as in the second change, with 15 ps of hold margin in place of 10, since the third change's
# margin of 10 ps left 1.2 ps short at FF once the new clock wires were extracted; setup is repaired
# again after hold. Changed nets are estimated from their global routes; the source is named only
# after the buffers are in (see the third change).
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
report_lane_skew after
report_check_types -max_slew -violators -digits 1
legalise_changed

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        incr changed
    }
}
utl::report "eco4: $changed cells new, resized or moved"
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco4.rpt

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
utl::report "eco4: $cleared nets lose their wires and are routed again"
file delete -force $stage_dir/reports/eco4_drc.rpt
detailed_route -output_drc $stage_dir/reports/eco4_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set report [open $stage_dir/reports/eco4_drc.rpt]
set violations [regexp -all {bbox = } [read $report]]
close $report
if {$violations > 0} {
    error "eco4: detailed route left $violations violations, see $stage_dir/reports/eco4_drc.rpt"
}
utl::report "eco4: detailed route left no violations"
check_antennas -report_file $stage_dir/reports/eco4_antennas.rpt

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
write_db $stage_dir/5_eco4.odb
