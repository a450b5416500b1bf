# Static IR estimate on a database with given instance powers, to steer the grid (never a sign-off figure)
#   IR_DB=... IR_POWERS=file(instance watts) IR_NET=VDD|VSS [IR_GRID=tcl run before the analysis] [IR_SCALE="LAYER factor ..."]

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances of the sign-off analysis; M8 and M9 have none in the platform
set ohms {V1 17.2 M1 1.268 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
if {[info exists ::env(IR_SCALE)]} {
    foreach {layer factor} $::env(IR_SCALE) {
        dict set ohms $layer [expr {[dict get $ohms $layer] * $factor}]
    }
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    source $::env(IR_GRID)
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Instance powers, names as the power report writes them
set powers [dict create]
set source [open $::env(IR_POWERS)]
while {[gets $source line] >= 0} {
    dict set powers [lindex $line 0] [lindex $line 1]
}
close $source
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set key [string map {\\ {}} $name]
    foreach candidate [list [$inst getName] $name] {
        if {[dict exists $powers $candidate]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $candidate]
            incr matched
            break
        }
    }
}
utl::report "ir_estimate: $matched of [dict size $powers] instance powers matched"
if {[dict size $powers] == 0 || $matched < 0.9 * [dict size $powers]} {
    error "ir_estimate: too few instance powers matched"
}

set net $::env(IR_NET)
analyze_power_grid -net $net -voltage_file $::env(IR_OUT).voltage.csv -enable_em -em_outfile $::env(IR_OUT).current.csv
