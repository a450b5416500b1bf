# Placement of marten_corr after the global step: port buffers, repair and legal placement

source $::env(FLOW_DIR)/common.tcl
load_stage $stage_dir/3_1_gpl.odb
set_layers

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
global_connect

# Setup repair, with margin for the tree and routing
repair_timing -setup -setup_margin 20 -repair_tns 100
global_connect

# Registers that global placement tore apart. Where setup still fails, the fan-in of each failing
# endpoint back through two register stages is pulled together: its repair buffers are removed, and
# each cell is moved to the mean of the cells it connects to, rounds at a time, with every other
# cell held. Legal placement and repair follow. With no failing endpoint nothing changes.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set frontier {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set pin_name [get_full_name [get_property $path endpoint]]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst != "NULL"} {
        lappend frontier $inst
    }
}
puts "place: [llength $frontier] endpoints still fail setup"

set cone [dict create]
for {set stage 0} {$stage <= 2} {incr stage} {
    set nets {}
    foreach register $frontier {
        dict set cone [$register getName] $register
        set data [$register findITerm D]
        if {$data != "NULL" && [$data getNet] != "NULL"} {
            lappend nets [$data getNet]
        }
    }
    set frontier {}
    set visited [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited [$net getName]] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] || [$driver isFixed]} {
                continue
            }
            if {[dict exists $cone [$driver getName]]} {
                continue
            }
            dict set cone [$driver getName] $driver
            if {[string match "*DF*" [[$driver getMaster] getName]]} {
                lappend frontier $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] != "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
}

# Repair buffers only, never a port buffer: remove_buffers with no name strips them all
set buffers {}
dict for {name inst} $cone {
    if {[string match "BUF*" [[$inst getMaster] getName]] && [regexp {^(wire|rebuffer|split)[0-9]+$} $name]} {
        lappend buffers $name
        dict unset cone $name
    }
}
puts "place: [dict size $cone] cells to pull together, [llength $buffers] repair buffers removed"
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}

for {set round 0} {$round < 150 && [dict size $cone]} {incr round} {
    dict for {name inst} $cone {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [centre [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
    }
}

if {[dict size $cone]} {
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 20 -repair_tns 100
    global_connect
}

# Legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/place_electrical.rpt
report_cell_usage
write_db $stage_dir/3_place.odb
