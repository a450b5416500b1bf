# Share of standard cells on SLVT masters
#   MEASURE_DB=<odb> openroad -exit -no_init tools/slvt_share.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

set share_limit 28.0

measure_run "SLVT share" {
    read_db [measure_database]
}

# Logic cells only: no fill, taps, decaps or macros
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {[regexp {^(FILLER|FILL|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}

if {$cells == 0} {
    measure_fail "SLVT share: no standard cells"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    set line [format "SLVT share: %d of %d cells, %.1f%% (limit %.0f%%)" $slvt $cells $share $share_limit]
    if {$share <= $share_limit} {
        measure_pass $line
    } else {
        measure_fail $line
    }
}

measure_finish
