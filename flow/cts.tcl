# Clock trees of marten_corr, then timing repair against the built trees

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
load_stage $stage_dir/3_place.odb
set block [ord::get_db_block]

# SRAM clock pins leave the tree builder, which would give them a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend macro_clocks [list $iterm [scan_clock_root $iterm]]
            $iterm disconnect
        }
    }
}
utl::report "cts: [llength $macro_clocks] SRAM clock pins held back"

# Trees of strong SLVT buffers with their wires on M5 and above
set_routing_layers -signal M2-M7 -clock M5-M7
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -repair_clock_nets -apply_ndr none

# Each SRAM clock pin gets a leaf buffer of its own, fed from the same level as the nearest
# register leaf, so that it is clocked with the registers around it
proc clock_leaves {root} {
    set block [ord::get_db_block]
    set leaves {}
    set front [list [[$block findBTerm $root] getNet]]
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && $driver ne ""} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

# Read and single-port clock pins load their leaf with about 25 fF, so they get the strong leaf that the
# ECO used to fit later, and hold is repaired against the final clock arrival
set sram_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach item $macro_clocks {
    lassign $item iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of $root for [[$iterm getInst] getName]"
    }
    set name "clkbuf_sram_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
    set master $sram_strong_master
    if {[[$iterm getMTerm] getName] eq "wclk"} {
        set master $sram_leaf_master
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::report [format "cts: %s/%s on its own leaf beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Port budgets now count from the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1

# Setup first, then hold at both corners with margin
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# Insertion and skew per clock
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_stage cts
report_cell_usage
write_db $stage_dir/4_cts.odb
