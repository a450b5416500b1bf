# Engineering change on the routed database of marten_corr: the SRAM clock leaves get stronger buffers,
# and slew, setup and hold (in both modes) are repaired on extracted parasitics; only new, resized and moved cells are placed
# again, their nets are routed globally again, and then the whole block is routed again in detail.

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

# Nets that the repairs change lose their extracted parasitics and are estimated again from their
# Steiner trees. Without a source named here the resizer took them at wire-load values, which hid
# wire delay: release 1.2's run repaired to +10.1 ps and then read -15.7 ps on its extracted wires.
est::set_parasitics_src placement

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
# Scan flops are out of the resizer's reach (SDF* is dont-use, so that it makes none of its own). The
# launch and capture flops of paths still short of the setup margin take the SLVT twin of their master,
# in place: release 1.2's worst paths were 16 full adders in series behind a 93 ps clock-to-output.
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
                error "eco: no SLVT twin of [[$inst getMaster] getName]"
            }
            $inst swapMaster $fast
            incr swapped
        }
    }
}
utl::report "eco: $swapped scan flops on paths short of the setup margin take their SLVT twin"
report_worst_slack -max -digits 1

repair_timing -setup -setup_margin 15 -repair_tns 100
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

# The new wires are not routed beside the old ones: an incremental detailed route of release 1.2's change
# stopped with DRT-1231 (an untouched pin left without access point), and once the nets there had lost
# their wires it ended with 105 violations between new and untouched wires that 60 more iterations did not
# clear. Every signal and clock wire is therefore taken up and the whole block routed again from the
# global routes, the unchanged nets' guides kept from the route stage. The stage fails on any violation.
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
utl::report "eco: $cleared nets lose their wires and are routed again"
write_db $stage_dir/5_eco_unrouted.odb
file delete -force $stage_dir/reports/eco_drc.rpt
detailed_route -output_drc $stage_dir/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set report [open $stage_dir/reports/eco_drc.rpt]
set violations [regexp -all {bbox = } [read $report]]
close $report
if {$violations > 0} {
    error "eco: detailed route left $violations violations, see $stage_dir/reports/eco_drc.rpt"
}
utl::report "eco: detailed route left no violations"
check_antennas -report_file $stage_dir/reports/eco_antennas.rpt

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
