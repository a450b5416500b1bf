# Clock-tree insertion and skew at SS for every functional clock
#   MEASURE_DB=<odb> [MEASURE_SPEF=<spef>] openroad -exit -no_init tools/clock_trees.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

set clock_names {core_clk rx0_clk rx1_clk rx2_clk rx3_clk hclk}
set skew_limit 80.0
set insertion_limit 350.0

measure_run "clock trees" {
    measure_load_slow [measure_database]
}
set block [ord::get_db_block]

# A built tree drives its sinks through buffers, never straight from the port
proc direct_sinks {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
            incr sinks
        }
    }
    return $sinks
}

set built {}
foreach clock $clock_names {
    measure_run "clock $clock" {
        set direct [direct_sinks $clock]
    }
    if {$direct > 0} {
        measure_fail "$clock: no clock tree, $direct sinks hang on the port net"
    } else {
        lappend built $clock
    }
}
if {![llength $built]} {
    measure_finish
}

measure_run "parasitics" {
    set parasitics [measure_parasitics]
}
puts "parasitics: $parasitics"

# Sinks: register clock pins and SRAM clock pins, arrival from the clock port
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}

foreach clock $built {
    measure_run "clock $clock" {
        set sinks [all_registers -clock $clock -clock_pins]
        set names [lmap pin $sinks {get_full_name $pin}]
        foreach pin $macro_pins {
            set clocks [lmap item [get_property $pin clocks] {get_property $item name}]
            if {$clock in $clocks && [get_full_name $pin] ni $names} {
                lappend sinks $pin
            }
        }
        set arrivals {}
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
                error "no arrival at [get_full_name $pin]"
            }
            lappend arrivals $arrival
        }
        if {![llength $arrivals]} {
            error "no sinks"
        }
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set line [format "%s: %d sinks, insertion mean %.1f max %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $clock [llength $arrivals] $mean $latest $insertion_limit $skew $skew_limit]
    if {$latest <= $insertion_limit && $skew <= $skew_limit} {
        measure_pass $line
    } else {
        measure_fail $line
    }
}

measure_finish
