# ECO 1: Verilog keeps nets and cells apart by name. The ECO stage named each select net after the gate that
# drives it (eco1_no_lock, eco1_reload_y, eco1_reload_y_n, eco1_reload, eco1_reload_n), which write_verilog
# writes as a wire and an instance of one name that no reader accepts. This renames every eco1_* net that
# shares an instance's name to NAME_net in the ECO's 5_eco.odb, before release 1.0's final steps read it.
# It moves no cell and no wire, and a second run finds nothing to rename.
#   STAGE_DIR: the ECO's stage folder

set stage_dir $::env(STAGE_DIR)
read_db $stage_dir/5_eco.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco1_* $name] || [$block findInst $name] eq "NULL"} {
        continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
        puts "eco_net_names: FAIL ${name}_net exists already"
        exit 1
    }
    $net rename ${name}_net
    puts "eco_net_names: net $name renamed ${name}_net"
    incr renamed
}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "eco_net_names: FAIL net [$net getName] shares an instance's name"
        exit 1
    }
}
puts "eco_net_names: $renamed nets renamed"
if {$renamed > 0} {
    write_db $stage_dir/5_eco.odb
}
