# Core utilization of the floorplan and of the final database
#   MEASURE_FLOORPLAN_DB=<odb> MEASURE_DB=<odb> openroad -exit -no_init tools/utilization.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

set low_limit 45.0
set high_limit 55.0

# Cells and macros over the core, fill and decaps left out
proc core_utilization {database} {
    # A database of its own for each file, so that two can be read in one run
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|FILL|DECAP)} [$master getName]]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    if {$area <= 0} {
        error "no core area in $database"
    }
    set result [list [expr {100.0 * $used / $area}] [expr {$area / $dbu / $dbu}]]
    odb::dbDatabase_destroy $db
    return $result
}

set floorplan $project_root/build/flow/lags40/2_floorplan.odb
if {[info exists ::env(MEASURE_FLOORPLAN_DB)] && $::env(MEASURE_FLOORPLAN_DB) ne ""} {
    set floorplan $::env(MEASURE_FLOORPLAN_DB)
}
measure_run "floorplan utilization" {
    if {![file readable $floorplan]} {
        error "no database $floorplan"
    }
    lassign [core_utilization $floorplan] utilization area
}
set line [format "floorplan utilization %.1f%% of %.0f um2 (window %.0f to %.0f%%), %s" $utilization $area \
    $low_limit $high_limit [file tail $floorplan]]
if {$utilization >= $low_limit && $utilization <= $high_limit} {
    measure_pass $line
} else {
    measure_fail $line
}

# The final figure is reported against no window, since repair and clock trees add cells
measure_run "final utilization" {
    set final [measure_database]
    lassign [core_utilization $final] utilization area
}
measure_pass [format "final utilization %.1f%% of %.0f um2, %s" $utilization $area [file tail $final]]

measure_finish
