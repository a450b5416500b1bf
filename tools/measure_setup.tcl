# Corner set-up and result lines for the measurement scripts

set project_root [file dirname [file dirname [file normalize [info script]]]]
set measure_passed 0
set measure_failed 0

proc measure_pass {message} {
    global measure_passed
    incr measure_passed
    puts "PASS $message"
}

proc measure_fail {message} {
    global measure_failed
    incr measure_failed
    puts "FAIL $message"
}

proc measure_finish {} {
    global measure_passed measure_failed
    puts "$measure_passed passed, $measure_failed failed"
    if {$measure_failed > 0 || $measure_passed == 0} {
        exit 1
    }
    exit 0
}

# A check that cannot run counts as failed
proc measure_run {name body} {
    if {[catch {uplevel 1 $body} message]} {
        measure_fail "$name: could not run: [lindex [split $message \n] 0]"
        measure_finish
    }
}

proc measure_database {} {
    global project_root
    set database $project_root/build/flow/lags40/6_final.odb
    if {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne ""} {
        set database $::env(MEASURE_DB)
    }
    if {![file readable $database]} {
        error "no database $database"
    }
    return $database
}

# One corner a session: with both loaded, clock latency mixes them
proc measure_load_corner {database corner} {
    global project_root
    set process [dict get {ss SS ff FF} $corner]
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set library_dir $platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The SRAMs have a typical view only, read at both corners
    foreach master {fakeregfile_32x46 fakeram7_256x32 fakeram_256x64} {
        read_liberty $library_dir/$master.lib
    }
    read_db $database

    # Functional mode with built trees
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) func
    }
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/marten_corr.sdc
}

proc measure_load_slow {database} {
    measure_load_corner $database ss
}

# Corner from MEASURE_CORNER (ss or ff), SS when unset
proc measure_corner {} {
    set corner ss
    if {[info exists ::env(MEASURE_CORNER)] && $::env(MEASURE_CORNER) ne ""} {
        set corner [string tolower $::env(MEASURE_CORNER)]
    }
    if {$corner ni {ss ff}} {
        error "unknown corner $corner (ss or ff)"
    }
    return $corner
}

# Extracted SPEF when given, else an estimate from placement
proc measure_parasitics {} {
    if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
        if {![file readable $::env(MEASURE_SPEF)]} {
            error "no SPEF $::env(MEASURE_SPEF)"
        }
        read_spef $::env(MEASURE_SPEF)
        return "SPEF"
    }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "placement estimate"
}
