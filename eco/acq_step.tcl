# Release 1.1 on release 1.0's routed database: acquisition steps start from the next-setting register, and
# CODE_STEP resets to LAGS on both sides of the register link. Only the new cells are placed and only the nets
# they touch are routed again; every old cell, the clock tree, the ports and the pins stay where they are.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set start_dir $::env(ECO_START)
load_stage $start_dir/6_final.odb
read_spef -corner slow $start_dir/6_final.spef
read_spef -corner fast $start_dir/6_final.spef
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Objects by query
proc db_inst {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "eco: '$pattern' matches [llength $cells] cells"
    }
    return [sta::sta_to_db_inst [lindex $cells 0]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "eco: could not create $name"
    }
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend ::touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The net traced back through buffers to its source: a port or a flip-flop pin
proc net_source {net} {
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [pin_net $inst A]
    }
}

# Places and masters before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set added {}
set touched {}
proc report_new_paths {name} {
    set report $::stage_dir/reports/$name.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set pins [get_pins -of_objects [get_cells eco1_*] -filter "direction==output"]
    if {[llength $pins] > 0} {
        report_checks -path_delay max -through $pins -group_path_count 3 -fields {fanout cap slew} -digits 1 -corner slow > $report
        report_checks -path_delay min -through $pins -group_path_count 3 -digits 1 -corner fast >> $report
    }
}
report_new_paths eco1_before

remove_fillers
global_route -start_incremental
set old_cells [get_cells *]
set old_nets [get_nets *]

# Select: the state before the add (S_DELTA = 4), acquisition mode and no lock, that is
#   reload = state[2] & !state[1] & !state[0] & !track_mode & !(above_acq & TRACK_EN)
# from the flags' QN pins: y = AND4(!state[1], !state[0], !track_mode, !above_acq | !TRACK_EN), reload =
# NOR2(!state[2], !y) and its complement OR2(!state[2], !y). The path ends at the dwell's own-setting register, a
# whole cycle away from the adder, so the cells are RVT (none of the platform's barred xp cells), and the repairs
# buffer the two fanouts of 22.
set state_flags {}
foreach bit {0 1 2} {
    lappend state_flags [db_inst "u_track.state\[$bit\]\$*"]
}
set mode_flag [db_inst {u_track.track_mode$*}]
set above_flag [db_inst {u_track.above_acq$*}]
set track_en_flag [db_inst {u_regs.cfg_track_en$*}]
set no_lock [new_net eco1_no_lock]
set reload_y [new_net eco1_reload_y]
set reload_y_n [new_net eco1_reload_y_n]
set reload [new_net eco1_reload]
set reload_n [new_net eco1_reload_n]
set gate [new_cell OR2x2_ASAP7_75t_R eco1_no_lock]
connect $gate A [pin_net $above_flag QN]
connect $gate B [pin_net $track_en_flag QN]
connect $gate Y $no_lock
set gate [new_cell AND4x1_ASAP7_75t_R eco1_reload_y]
connect $gate A [pin_net [lindex $state_flags 1] QN]
connect $gate B [pin_net [lindex $state_flags 0] QN]
connect $gate C [pin_net $mode_flag QN]
connect $gate D $no_lock
connect $gate Y $reload_y
set gate [new_cell INVx1_ASAP7_75t_R eco1_reload_y_n]
connect $gate A $reload_y
connect $gate Y $reload_y_n
set gate [new_cell NOR2x2_ASAP7_75t_R eco1_reload]
connect $gate A [pin_net [lindex $state_flags 2] QN]
connect $gate B $reload_y_n
connect $gate Y $reload
set gate [new_cell OR2x4_ASAP7_75t_R eco1_reload_n]
connect $gate A [pin_net [lindex $state_flags 2] QN]
connect $gate B $reload_y_n
connect $gate Y $reload_n
set select_cells [lrange $added 0 4]

# The dwell's own-setting register holds through AO21(A1 = INV(QN), A2 = hold, B = capture). An AO22 on the
# inverter's input chooses the inverted next setting (next_p's QN) on reload, else the inverted own setting, so
# that the register loads next_p on reload and holds otherwise. The inverter must feed that AO21 alone.
set muxes {}
for {set bit 0} {$bit < 22} {incr bit} {
    set own [db_inst "u_track.dwell_p\[$bit\]\$*"]
    set newest [db_inst "u_track.next_p\[$bit\]\$*"]
    set d_driver [[pin_net $own D] getFirstOutput]
    set hold_gate [$d_driver getInst]
    if {![string match AO21* [[$hold_gate getMaster] getName]]} {
        error "eco: dwell_p\[$bit\] D is driven by [[$hold_gate getMaster] getName], not an AO21"
    }
    set inverter [[[$hold_gate findITerm A1] getNet] getFirstOutput]
    set inverter [$inverter getInst]
    set inverter_out [pin_net $inverter Y]
    if {![string match INV* [[$inverter getMaster] getName]] || [llength [$inverter_out getITerms]] != 2} {
        error "eco: dwell_p\[$bit\] hold input is not an inverter with one load"
    }
    set own_net [pin_net $inverter A]
    if {[net_source $own_net] ne "[$own getName]/QN"} {
        error "eco: dwell_p\[$bit\] hold inverter reads [net_source $own_net]"
    }
    set hold_net [new_net eco1_own_n_$bit]
    set mux [new_cell AO22x1_ASAP7_75t_R eco1_reload_$bit]
    connect $mux A1 $reload
    connect $mux A2 [pin_net $newest QN]
    connect $mux B1 $reload_n
    connect $mux B2 $own_net
    connect $mux Y $hold_net
    connect $inverter A $hold_net
    lappend muxes $mux
}

# CODE_STEP bit 4 resets to 0 (LAGS = 40, not 56). Release 1.0 mapped its reset-to-one as NAND2(reset_n, hold_n);
# an AND2 with reset_n behind it gives the reset-to-zero function and leaves every old cell as it was.
foreach pattern {{u_regs.cfg_code_step[4]$*} {u_ahb.code_step[4]$*}} side {core ahb} \
        reset_source {u_core_rst.rst* {port hresetn}} {
    set flop [db_inst $pattern]
    set d_net [pin_net $flop D]
    set gate [[$d_net getFirstOutput] getInst]
    if {![string match NAND2* [[$gate getMaster] getName]]} {
        error "eco: [$flop getName] D is driven by [[$gate getMaster] getName], not a NAND2"
    }
    set reset_pin ""
    foreach pin {A B} {
        if {[string match $reset_source [net_source [pin_net $gate $pin]]]} {
            set reset_pin $pin
        }
    }
    if {$reset_pin eq ""} {
        error "eco: no input of [$gate getName] comes from $reset_source"
    }
    set reset_net [pin_net $gate $reset_pin]
    set d_new [new_net eco1_code_step_d_$side]
    set reset_gate [new_cell AND2x2_ASAP7_75t_R eco1_code_step_reset_$side]
    connect $flop D $d_new
    connect $reset_gate A $d_net
    connect $reset_gate B $reset_net
    connect $reset_gate Y $d_new
    utl::report "eco: [$flop getName] resets to 0 through [$reset_gate getName] ($reset_source on [$gate getName]/$reset_pin)"
}

# Seed places: the AO22s and the reset gates at the mean of the old cells on their nets, the five select cells at
# the mean of the AO22s, so that the long wires are the flags' (one load each) and not the select's fan-out of 22;
# then legalised with every old cell locked
proc seed_place {cell from_new} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && $from_new == ([lsearch -exact $::added $inst] >= 0)} {
                set location [$inst getLocation]
                incr xs [lindex $location 0]
                incr ys [lindex $location 1]
                incr count
            }
        }
    }
    if {$count > 0} {
        $cell setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    }
    $cell setPlacementStatus PLACED
}
foreach cell [concat $muxes [lrange $added end-1 end]] {
    seed_place $cell 0
}
set xs 0
set ys 0
foreach mux $muxes {
    lassign [$mux getLocation] x y
    incr xs $x
    incr ys $y
}
foreach cell $select_cells {
    $cell setLocation [expr {$xs / [llength $muxes]}] [expr {$ys / [llength $muxes]}]
    $cell setPlacementStatus PLACED
}

proc legalise_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalise_new

# Timing and hold on the new paths only: every old cell and net is left alone by the repairs. Old nets keep their
# extracted parasitics, since placement estimates of the routed clock trees read core_clk 250 ps worse. Each new
# net gets the capacitance of 1.5 times its pins' bounding box in signal wire (0.173 fF/um).
set dbu [$block getDbUnitsPerMicron]
foreach net [lsort -unique $touched] {
    if {![string match eco1_* [$net getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_load [expr {1.5 * 0.173 * $span}] [get_nets [$net getName]]
}
report_new_paths eco1_placed
set count_before [llength [$block getInsts]]
set_dont_touch $old_cells
set_dont_touch $old_nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
repair_timing -hold -hold_margin 10 -allow_setup_violations -skip_pin_swap
unset_dont_touch $old_cells
unset_dont_touch $old_nets

# Cells that the repairs added join the new ones
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
                lappend touched $net
            }
        }
    }
}
utl::report "eco: [llength $added] cells added, [expr {[llength [$block getInsts]] - $count_before}] of them by the repairs"
legalise_new

# Nets whose pins changed lose their wires and are routed again
set rerouted [dict create]
foreach net $touched {
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
utl::report "eco: [dict size $rerouted] nets to route again"

# No old cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            utl::report "eco: old cell $name moved or changed"
            incr moved
        }
    }
}
if {$moved > 0} {
    error "eco: $moved old cells moved or changed"
}

global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco1.rpt
detailed_route -output_drc $stage_dir/reports/eco1_drc.rpt -droute_end_iter 64 -verbose 1

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_new_paths eco1_after
write_db $stage_dir/5_eco.odb
