# Clock-tree insertion and skew of every functional clock at one corner
#   MEASURE_DB=<odb> [MEASURE_SPEF=<spef>] [MEASURE_CORNER=ss|ff] openroad -exit -no_init tools/clock_trees.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

set clock_names {core_clk rx0_clk rx1_clk rx2_clk rx3_clk hclk}
set skew_limit 80.0
set insertion_limit 350.0

measure_run "clock trees" {
    set corner [measure_corner]
    measure_load_corner [measure_database] $corner
}
puts "corner: $corner"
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

# Sinks: register clock pins and SRAM clock pins, late arrival from the clock port
proc late_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
            error "no arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    return [lsort -real $arrivals]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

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
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

foreach clock $built {
    measure_run "clock $clock" {
        set registers {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_full_name $pin] ni $macro_names} {
                lappend registers $pin
            }
        }
        set srams {}
        foreach pin $macro_pins {
            set clocks [lmap item [get_property $pin clocks] {get_property $item name}]
            if {$clock in $clocks} {
                lappend srams $pin
            }
        }
        if {![llength $registers]} {
            error "no registers"
        }
        set register_arrivals [late_arrivals $registers]
        set sram_arrivals [late_arrivals $srams]
    }

    # Skew and insertion over every sink, SRAMs included
    set arrivals [lsort -real [concat $register_arrivals $sram_arrivals]]
    set latest [lindex $arrivals end]
    set skew [expr {$latest - [lindex $arrivals 0]}]
    set line [format "%s %s: %d sinks, insertion mean %.1f max %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $clock [string toupper $corner] [llength $arrivals] [mean $arrivals] $latest $insertion_limit \
        $skew $skew_limit]
    set detail [format "registers %d, mean %.1f max %.1f ps" [llength $register_arrivals] \
        [mean $register_arrivals] [lindex $register_arrivals end]]
    if {[llength $sram_arrivals]} {
        append detail [format "; SRAM clock pins %d, mean %.1f max %.1f ps" [llength $sram_arrivals] \
            [mean $sram_arrivals] [lindex $sram_arrivals end]]
    } else {
        append detail "; SRAM clock pins 0"
    }
    if {$latest <= $insertion_limit && $skew <= $skew_limit} {
        measure_pass "$line; $detail"
    } else {
        measure_fail "$line; $detail"
    }
}

measure_finish
