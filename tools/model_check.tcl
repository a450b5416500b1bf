# Liberty model of marten_corr against the routed block, port by port, for one mode and one corner
#   CHECK_ROLE=flat: openroad, routed database and SPEF under the block's constraints; writes the port table
#   CHECK_ROLE=model: sta, the model under its chip-level constraints; compares with the flat table

set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view marten_corr_${mode}_$corner
set handoff_dir $::env(CHECK_HANDOFF)
set work_dir $::env(CHECK_WORK)/$view
set flat_table $work_dir/flat.tsv
file mkdir $work_dir

# Worst setup and hold slack of a port's paths, and for an output its late arrival (clock to output);
# "-" where there is none
proc port_figures {port} {
    set direction [get_property $port direction]
    set side [dict get {input -from output -to} $direction]
    set figures {}
    set arrival "-"
    foreach delay {max min} {
        set worst "-"
        foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
                if {$delay eq "max" && $direction eq "output"} {
                    set arrival [get_property [lindex [get_property $path points] end] arrival]
                }
            }
        }
        lappend figures $worst
    }
    return [lappend figures $arrival]
}

proc data_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports *] {
        if {[get_full_name $port] ni $clock_ports && [get_property $port direction] in {input output}} {
            lappend ports $port
        }
    }
    return $ports
}

proc port_group {name} {
    foreach {group patterns} {resets {core_rst_n rx?_rst_n} lanes rx?_data* AHB h* stream det_* strobe period_strobe
                              scan {scan_* test_mode}} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    error "port $name is in no group"
}

if {$role eq "flat"} {
    source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
    set stage_dir $::env(CHECK_STAGE)
    read_corner_liberty $corner $work_dir
    read_routed_block $stage_dir/6_final.odb $stage_dir/6_final.spef
    read_mode_sdc $mode $work_dir

    # Sign-off figures with the derates first, then nominal ones as the model has them
    set derated {}
    foreach port [data_ports] {
        dict set derated [get_full_name $port] [lrange [port_figures $port] 0 1]
    }
    unset_timing_derate
    set table [open $flat_table w]
    foreach port [data_ports] {
        set name [get_full_name $port]
        puts $table [join [list $name [get_property $port direction] {*}[port_figures $port] \
            {*}[dict get $derated $name]] \t]
    }
    close $table

    # A netlist that holds the block as one instance of the model, with the same ports
    set widths {}
    set directions {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set name [get_full_name $port]
        set width 0
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
        }
        if {![dict exists $widths $name] || $width > [dict get $widths $name]} {
            dict set widths $name $width
        }
        dict set directions $name [get_property $port direction]
    }
    set names [lsort [dict keys $widths]]
    set wrapper [open $work_dir/wrapper.v w]
    puts $wrapper "module marten_corr_chip ([join $names {, }]);"
    foreach name $names {
        set width [dict get $widths $name]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  marten_corr u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    puts "flat: [llength [data_ports]] ports written to $flat_table"
    exit 0
}

# The model leaves the port net's own wire out of its output tables, which cost up to 0.9 ps on the
# second pass. Twice that, and a quarter of the 8 ps hold uncertainty, is allowed.
set tolerance 2.0

foreach path [list $handoff_dir/$view.lib $handoff_dir/$view.sdc $flat_table $work_dir/wrapper.v] {
    if {![file readable $path]} {
        puts "FAIL $view: missing input $path"
        puts "0 passed, 1 failed"
        exit 1
    }
}
read_liberty $handoff_dir/$view.lib
read_verilog $work_dir/wrapper.v
link_design marten_corr_chip
read_sdc $handoff_dir/$view.sdc

set source [open $flat_table]
set flat {}
foreach line [split [string trim [read $source]] \n] {
    set fields [split $line \t]
    dict set flat [lindex $fields 0] [lrange $fields 2 end]
}
close $source

# Judged: setup at every port, hold at inputs, the late clock to output. Not judged: hold at outputs,
# because write_timing_model gives one clock-to-output arc, the late one, which the chip then also takes for
# the early arrival; and the asynchronous resets, whose setup arc holds the synchronizer's clock latency
# that the block's maximum delay ignores.
set table [open $handoff_dir/model_check_$view.csv w]
puts $table [join {port group direction flat_setup_ps model_setup_ps flat_hold_ps model_hold_ps flat_arrival_ps
    model_arrival_ps signoff_setup_ps signoff_hold_ps} ,]
set judged {}
set reported {}
set failures 0
foreach port [data_ports] {
    set name [get_full_name $port]
    set group [port_group $name]
    set direction [get_property $port direction]
    if {![dict exists $flat $name]} {
        error "port $name is not in the flat table"
    }
    lassign [dict get $flat $name] flat_setup flat_hold flat_arrival signoff_setup signoff_hold
    lassign [port_figures $port] model_setup model_hold model_arrival
    puts $table [join [list $name $group $direction $flat_setup $model_setup $flat_hold $model_hold $flat_arrival \
        $model_arrival $signoff_setup $signoff_hold] ,]
    foreach figure {setup hold arrival} flat_value [list $flat_setup $flat_hold $flat_arrival] \
            model_value [list $model_setup $model_hold $model_arrival] {
        if {$flat_value eq "-" && $model_value eq "-"} {
            continue
        }
        set judge [expr {$group ne "resets" && !($direction eq "output" && $figure eq "hold")}]
        if {$flat_value eq "-" || $model_value eq "-"} {
            puts "FAIL $view $name $figure: flat $flat_value, model $model_value"
            incr failures
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        set key [list $group $direction $figure]
        set kind [expr {$judge ? "judged" : "reported"}]
        if {![dict exists [set $kind] $key] || abs($difference) > abs([dict get [set $kind] $key])} {
            dict set $kind $key $difference
        }
        if {$judge && abs($difference) > $tolerance} {
            puts [format "FAIL %s %s %s: flat %.1f ps, model %.1f ps" $view $name $figure $flat_value $model_value]
            incr failures
        }
    }
}
close $table

foreach kind {judged reported} {
    dict for {key difference} [set $kind] {
        puts [format "%s %s, %s: largest model minus flat %+.1f ps" $view [join $key " "] $kind $difference]
    }
}
if {$failures == 0 && [dict size $judged] > 0} {
    puts "PASS $view: every judged port figure within $tolerance ps of the flat timing"
    puts "1 passed, 0 failed"
    exit 0
}
puts "FAIL $view: $failures port figures beyond $tolerance ps or missing"
puts "0 passed, 1 failed"
exit 1
