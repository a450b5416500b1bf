# Shared set-up of the marten_corr physical stages

set project_root $::env(PROJECT_ROOT)
set flow_dir $::env(FLOW_DIR)
set stage_dir $::env(STAGE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_32x46 fakeram7_256x32 fakeram_256x64}

file mkdir $stage_dir/reports

# Liberty, slow and fast corners
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The SRAMs have a typical view only. OpenSTA takes a library name once, so the fast corner reads a
    # renamed run-time copy.
    file mkdir $stage_dir/liberty
    foreach master $macro_masters {
        set source [open $library_dir/$master.lib]
        set text [read $source]
        close $source
        set copy $stage_dir/liberty/${master}_$corner.lib
        set target [open $copy w]
        puts -nonewline $target [regsub {library *\( *([A-Za-z0-9_]+) *\)} $text "library (\\1_$corner)"]
        close $target
        read_liberty -corner $corner $copy
    }
}

proc load_stage {database} {
    global project_root
    read_db $database
    read_sdc $::env(SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

    # Clock nets are planned on M5 and above
    set_wire_rc -clock -layer M5

    # Cells the repairs must not pick: scan flops only by swap, no clock gates, no thin cells
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* SDFL*}
}

# Signal routing on M2 to M7; needs the tracks
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc report_stage {name} {
    global stage_dir
    set report $stage_dir/reports/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 -corner slow > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast >> $report
    report_clock_slack slow
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
}

# Setup WNS and TNS per capturing clock at one corner
proc report_clock_slack {corner} {
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay max -to $clock -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 1e30] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$worst eq ""} {
            utl::report "timing $corner $name: no path"
        } else {
            utl::report [format "timing %s %s: WNS %.1f ps, TNS %.1f ps" $corner $name $worst $total]
        }
    }
}
