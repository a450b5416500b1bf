# Logic netlist of a database for the scan shift simulation, without physical-only cells
#   MEASURE_DB=<odb> SCAN_NETLIST=<file.v> openroad -exit -no_init tools/scan_netlist.tcl

read_db $::env(MEASURE_DB)

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
