# One corner and one mode of the routed marten_corr, for the hand-off views and the model check

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212

proc need_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

# Cell Liberty of one corner. An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so in shift the
# gated registers would go untimed; the SEQ views are read from run-time copies whose gated-clock fall arc has
# no condition.
proc read_corner_liberty {corner work_dir} {
    global library_dir
    set process [dict get {slow SS fast FF} $corner]
    file mkdir $work_dir/liberty
    foreach vt {LVT RVT SLVT} {
        read_liberty [need_file $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz]
        read_liberty [need_file $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
        read_liberty [need_file $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz]
        read_liberty [need_file $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz]

        set name asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        set source [open [need_file $library_dir/$name]]
        set text [read $source]
        close $source
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
            $text {\1} text]
        if {$count == 0} {
            error "$name: no ICG arc condition found to remove"
        }
        set copy $work_dir/liberty/$name
        set target [open $copy w]
        puts -nonewline $target $text
        close $target
        read_liberty $copy
    }

    # The SRAMs have a typical view only, which serves both corners here because every session holds one corner
    foreach master {fakeregfile_32x46 fakeram7_256x32 fakeram_256x64} {
        read_liberty [need_file $library_dir/$master.lib]
    }
}

# The mode's constraints without port drivers, because write_timing_model counts the clock port's driver
# into every arc and the integrating level brings its own
proc read_mode_sdc {mode work_dir} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set source [open [need_file $::env(PROJECT_ROOT)/constraints/marten_corr.sdc]]
    set text [read $source]
    close $source
    set count [regsub -all -line {^\s*set_driving_cell .*$} $text "" text]
    if {$count == 0} {
        error "marten_corr.sdc: no set_driving_cell found to strip"
    }
    set copy $work_dir/marten_corr_${mode}_nodrive.sdc
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    read_sdc $copy
}

proc read_routed_block {database spef} {
    read_db [need_file $database]
    read_spef [need_file $spef]
}
