# Gray pointer buses at SS: arrival at each first synchronizer flop from its launching clock pin
#   MEASURE_DB=<odb> [MEASURE_SPEF=<spef>] [MEASURE_TABLE=<csv>] openroad -exit -no_init tools/gray_buses.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

set spread_limit 150.0
set delay_limit 700.0

measure_run "gray buses" {
    measure_load_slow [measure_database]
    set parasitics [measure_parasitics]
}
puts "parasitics: $parasitics"

# Buses by lane: write pointers into core_clk, read pointers back into the lane
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend buses [list "lane $lane write pointer" "g_lane\\\[$lane\\\].u_rx.wptr_gray" \
        "u_front.g_lane?$lane?.u_read.g_wptr_sync?*?.u_sync.stage1*"]
    lappend buses [list "lane $lane read pointer" "u_front.g_lane\\\[$lane\\\].u_read.rptr_gray" \
        "g_lane?$lane?.u_rx.g_rptr_sync?*?.u_sync.stage1*"]
}

# Launch clock pin to D: vertex arrivals, which carry no path exception, with the clock latency taken out.
# The launching flop must be bit i of the same lane's pointer, so a register merged across lanes fails.
proc bit_arrival {endpoint source} {
    set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no timed path to [get_full_name $endpoint]"
    }
    set start [get_property [lindex [get_property [lindex $paths 0] points] 0] pin]
    set launch [get_cells -of_objects $start]
    regexp {sync\[([0-9])\]} [get_full_name $endpoint] -> bit
    if {![regexp "^$source\\\[$bit\\\]" [get_full_name $launch]]} {
        error "[get_full_name $endpoint] is launched from [get_full_name $launch]"
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $launch] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        error "[get_full_name $launch] has no CLK pin"
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set data_arrival [expr {max([get_property $endpoint arrival_max_rise], [get_property $endpoint arrival_max_fall])}]
    return [list [get_full_name $launch] [expr {$data_arrival - $clock_arrival}]]
}

# Table of the results, one line a bus
set table ""
if {[info exists ::env(MEASURE_TABLE)] && $::env(MEASURE_TABLE) ne ""} {
    measure_run "gray buses table" {
        set table [open $::env(MEASURE_TABLE) w]
    }
    puts $table "# Gray pointer buses at SS from tools/gray_buses.tcl, [file tail [measure_database]], parasitics: $parasitics"
    puts $table "bus,bits,spread_ps,spread_limit_ps,delay_ps,delay_limit_ps,result"
}

foreach bus $buses {
    lassign $bus name source sink_pattern
    set arrivals {}
    set failed [catch {
        foreach endpoint [get_pins -quiet "$sink_pattern/D"] {
            lassign [bit_arrival $endpoint $source] launch arrival
            lappend arrivals $arrival
            puts [format "  %s -> %s: %.1f ps" $launch [get_full_name $endpoint] $arrival]
        }
    } message]
    if {$failed} {
        measure_fail "$name: [lindex [split $message \n] 0]"
        continue
    }
    if {[llength $arrivals] < 6} {
        measure_fail "$name: [llength $arrivals] of 6 bits found"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set delay [lindex $arrivals end]
    set line [format "%s: %d bits, spread %.1f ps (limit %.0f), delay %.1f ps (limit %.0f)" \
        $name [llength $arrivals] $spread $spread_limit $delay $delay_limit]
    set result [expr {$spread <= $spread_limit && $delay <= $delay_limit ? "pass" : "fail"}]
    if {$table ne ""} {
        puts $table [format "%s,%d,%.1f,%.0f,%.1f,%.0f,%s" $name [llength $arrivals] $spread $spread_limit $delay \
            $delay_limit $result]
    }
    if {$result eq "pass"} {
        measure_pass $line
    } else {
        measure_fail $line
    }
}
if {$table ne ""} {
    close $table
}

measure_finish
