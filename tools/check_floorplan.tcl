# Placed marten_corr against the floorplan and scan targets
#   CHECK_DB=build/.../3_place.odb CHECK_CHAINS=build/.../scan_chains.txt openroad -exit -no_init tools/check_floorplan.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline: 2:1 and about 50% utilization counting macros
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width / $height - 2.0) > 0.02} {
    fail [format "outline %.1f x %.1f um is not 2:1" $width $height]
} else {
    pass [format "outline %.1f x %.1f um" $width $height]
}

set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization < 45.0 || $utilization > 62.0} {
    fail [format "utilization %.1f%% outside 45 to 62%%" $utilization]
} else {
    pass [format "utilization %.1f%% counting macros" $utilization]
}

# Macros: count, orientation, edges and keep-outs
set expected {fakeregfile_32x46 4 fakeram7_256x32 1 fakeram_256x64 8}
dict for {master count} $expected {
    set found [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] $master]]
    if {$found != $count} {
        fail "$found $master, expected $count"
    }
}

set keep_out [expr {2 * $dbu}]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    switch $master {
        fakeregfile_32x46 {
            if {$orientation ne "MY" || abs([$box xMin] - [$core xMin]) >= $dbu / 10} {
                fail "$name: $orientation at x [microns [$box xMin]], expected MY flush west"
            }
        }
        fakeram7_256x32 {
            if {$orientation ne "MY"} {
                fail "$name: $orientation, expected MY"
            }
        }
        fakeram_256x64 {
            # place_macro snaps to the pin grid, so flush means within 0.1 um
            set north [expr {abs([$box yMax] - [$core yMax]) < $dbu / 10}]
            set south [expr {abs([$box yMin] - [$core yMin]) < $dbu / 10}]
            if {!$north && !$south} {
                fail "$name is not flush with the north or south edge"
            }
            dict lappend boxes [expr {$south ? "south" : "north"}] [list [$box xMin] $orientation $name]
        }
    }
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}] $name]
}

# Period buffer in back-to-back pairs, R0 west and MY east, so that pins face the channels
dict for {row entries} $boxes {
    set orientations [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
    if {$orientations ne {R0 MY R0 MY}} {
        fail "period buffer $row row orientations $orientations, expected R0 MY R0 MY"
    } else {
        pass "period buffer $row row R0 MY R0 MY"
    }
}

# Before legalization cells may still overlap the keep-outs: the placement blockages that legalization
# honours must then cover them
if {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)} {
    set uncovered 0
    foreach keep $macro_boxes {
        lassign $keep x0 y0 x1 y1 name
        set x0 [expr {max($x0, [$core xMin])}]
        set y0 [expr {max($y0, [$core yMin])}]
        set x1 [expr {min($x1, [$core xMax])}]
        set y1 [expr {min($y1, [$core yMax])}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                set covered 1
            }
        }
        if {!$covered} {
            incr uncovered
            fail "no placement blockage covers the 2 um keep-out of $name"
        }
    }
    if {!$uncovered} {
        pass "every macro keep-out is a placement blockage (cells are checked after legalization)"
    }
} else {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach keep $macro_boxes {
            lassign $keep x0 y0 x1 y1 name
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                if {[incr intruders] <= 5} {
                    fail "[$inst getName] inside the 2 um keep-out of $name"
                }
            }
        }
    }
    if {!$intruders} {
        pass "no cell in a macro keep-out"
    }
}

# Pins by edge
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

set sides {
    {^rx[0-3]_}                                                   west
    {^(core_clk|core_rst_n|period_strobe|hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hwdata|hready|hreadyout|hrdata|hresp)(\[|$)} north
    {^det_t}                                                      east
    {^(scan_en|test_mode|scan_in|scan_out)(\[|$)}                 south
}
set pin_layers {M2 M3 M4 M5 M6 M7}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set wanted $side
        }
    }
    set edge [edge_of $bterm]
    if {$wanted eq "" || $edge ne $wanted} {
        incr misplaced
        fail "pin $name on the $edge edge, expected $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ni $pin_layers} {
                incr misplaced
                fail "pin $name on [[$shape getTechLayer] getName], outside M2 to M7"
            }
        }
    }
}
if {!$misplaced} {
    pass "pins on their edges and on M2 to M7"
}

# Routing layers: signal routing up to M7, supplies on M8
set common [open $project_root/flow/common.tcl]
set settings [read $common]
close $common
if {![regexp {set_routing_layers -signal M2-M7} $settings]} {
    fail "flow does not route signals on M2 to M7"
} else {
    pass "flow routes signals on M2 to M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                fail "net [$net getName] routed on [$layer getName]"
                break
            }
        }
    }
}
set supply_pin_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                lappend supply_pin_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
if {[lsort -unique $supply_pin_layers] ne "M8"} {
    fail "supply pins on [lsort -unique $supply_pin_layers], expected M8"
} else {
    pass "supply pins on M8"
}

# Scan chains: 16, one clock each, traced in the netlist from scan_in to scan_out
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$other getInst] findITerm $pin]
                    if {$input ne "NULL" && $input ne ""} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The flop pin or port behind a net, through repair buffers
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx0_clk rx1_clk rx2_clk rx3_clk hclk}
set listed {}
set current ""
set chain_file [open $::env(CHECK_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock count]} {
        set current $index
        dict set listed $index {}
    } elseif {[string trim $line] ne ""} {
        dict lappend listed $current [string trim $line]
    }
}
close $chain_file

if {[dict size $listed] != 16} {
    fail "[dict size $listed] scan chains listed, expected 16"
}
set stitched {}
foreach index [lsort -integer [dict keys $listed]] {
    set clock [lindex $chain_clocks $index]
    set order [dict get $listed $index]
    set source "scan_in\[$index\]"
    set position 0
    set broken 0
    foreach name $order {
        set flop [$block findInst $name]
        if {$flop eq "NULL" || $flop eq ""} {
            fail "chain $index: $name not in the design"
            set broken 1
            break
        }
        if {[scan_source [[$flop findITerm SI] getNet]] ne $source} {
            fail "chain $index breaks before $name (position $position)"
            set broken 1
            break
        }
        if {[clock_root [$flop findITerm CLK]] ne $clock} {
            fail "chain $index on $clock holds $name of [clock_root [$flop findITerm CLK]]"
            set broken 1
        }
        if {[clock_root [$flop findITerm SE]] ne "scan_en"} {
            fail "chain $index: $name SE not on scan_en"
            set broken 1
        }
        if {[string first ".stage1" $name] >= 0} {
            set next [lindex $order [expr {$position + 1}]]
            if {$next ne [string map {.stage1 .stage2} $name]} {
                fail "chain $index: synchronizer $name is not followed by its second stage"
                set broken 1
            }
        }
        dict set stitched $name $index
        set source "$name/QN"
        incr position
    }
    if {!$broken} {
        if {[scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $source} {
            fail "chain $index does not end on scan_out\[$index\]"
        } else {
            pass "chain $index on $clock, $position flops"
        }
    }
}

set unchained 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "[$inst getName] is not a scan flop"
        incr unchained
    } elseif {[string match SDFH* $master] && ![dict exists $stitched [$inst getName]]} {
        if {[incr unchained] <= 5} {
            fail "[$inst getName] is in no chain"
        }
    }
}
if {!$unchained} {
    pass "every flop is a scan flop in one chain"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
