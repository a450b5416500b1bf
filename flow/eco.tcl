# Engineering change on the routed database of marten_corr: the SRAM clock leaves get stronger buffers,
# and slew, setup and hold (in both modes) are repaired on extracted parasitics; only new, resized and moved cells are placed
# again, and only their nets are routed again.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage $stage_dir/5_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Parasitics extracted from the routed wires in a session of their own, since extraction drops the
# router's patches from the database
read_spef -corner slow $stage_dir/5_route.spef
read_spef -corner fast $stage_dir/5_route.spef
report_stage eco_before

# Place and master of every cell before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The core_clk SRAM clock pins load their leaf buffers with about 25 fF: BUFx8 took 76 ps there
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_sram_* $name] && ![string match *_wclk $name]} {
        $inst swapMaster $strong
        incr resized
    }
}
utl::report "eco: $resized SRAM clock leaves on BUFx16f"

# Slew and capacitance on extracted wires: long repair-buffer nets were over Liberty's 320 ps at SS
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations

# Hold in shift mode too, whose input ports have no minimum delay
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)
repair_timing -hold -hold_margin 10 -allow_setup_violations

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

# Nets whose pins moved or changed lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::report "eco: $changed cells new, resized or moved; $rerouted nets to route again"

global_connect
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco.rpt

# The router can stop with DRT-1231 on an untouched pin that the new wires left without an access
# point, or end with violations between new and untouched wires that its later iterations do not
# touch. The nets of the cells within a micron of each such pin or violation then lose their wires,
# and routing runs again. The router's messages are caught to find the pins, and kept per attempt.
set micron [$block getDbUnitsPerMicron]
for {set attempt 1} {1} {incr attempt} {
    sta::redirect_string_begin
    set failed [catch {detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set text [sta::redirect_string_end]
    set route_log [open $stage_dir/reports/eco_route_$attempt.log w]
    puts -nonewline $route_log $text
    close $route_log

    # Areas to clear, in database units
    set boxes {}
    if {$failed} {
        foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no cell for pin $pin_name"
            }
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        set report [open $stage_dir/reports/eco_drc.rpt]
        set drc [read $report]
        close $report
        foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $drc] {
            lappend boxes [list [expr {int($x0 * $micron)}] [expr {int($y0 * $micron)}] \
                [expr {int($x1 * $micron)}] [expr {int($y1 * $micron)}]]
        }
        if {[llength $boxes] == 0} {
            break
        }
    }
    if {$attempt >= 4 || [llength $boxes] == 0} {
        error "eco: detailed route left [llength $boxes] violations or failed ($message), see $stage_dir/reports/eco_route_$attempt.log"
    }

    global_route -start_incremental
    set cleared [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $micron}]
        set y0 [expr {$y0 - $micron}]
        set x1 [expr {$x1 + $micron}]
        set y1 [expr {$y1 + $micron}]
        foreach neighbour [$block getInsts] {
            set other [$neighbour getBBox]
            if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
                continue
            }
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || [$net isSpecial] || [dict exists $cleared [$net getName]]} {
                    continue
                }
                dict set cleared [$net getName] 1
                set wire [$net getWire]
                if {$wire ne "NULL" && $wire ne ""} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    utl::report "eco: attempt $attempt left [llength $boxes] pins or violations; [dict size $cleared] nets to route again"
    global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_eco_$attempt.rpt
}

set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $filler_masters
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage eco_after
write_db $stage_dir/5_eco.odb
