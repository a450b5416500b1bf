# Pins by group and edge, and the supply pins and grid layers, read from a database
#   MEASURE_DB=<odb> openroad -exit -no_init tools/pin_map.tcl

source [file join [file dirname [file normalize [info script]]] measure_setup.tcl]

measure_run "pin map" {
    read_db [measure_database]
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [$die xMax]
set die_top [$die yMax]
puts [format "die: %.2f x %.2f um" [expr {$die_right / $dbu}] [expr {$die_top / $dbu}]]

proc microns {value {digits 2}} {
    global dbu
    return [format %.${digits}f [expr {$value / $dbu}]]
}

# Edge of a pin box that touches the die boundary
proc box_edge {box} {
    global die_right die_top
    if {[$box xMin] <= 0} {
        return west
    } elseif {[$box xMax] >= $die_right} {
        return east
    } elseif {[$box yMin] <= 0} {
        return south
    } elseif {[$box yMax] >= $die_top} {
        return north
    }
    return ""
}

# Signal pins, grouped by name without the bit index
set groups {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        measure_fail "$name: no pin shape"
        continue
    }
    set box [lindex $boxes 0]
    set edge [box_edge $box]
    if {$edge eq ""} {
        measure_fail "$name: pin shape off the die edge"
        continue
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set width [expr {min([$box getDX], [$box getDY])}]
    set length [expr {max([$box getDX], [$box getDY])}]
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups [list $group $edge $layer] [list $along $width $length [string tolower [$bterm getIoType]]]
    incr signal_pins
}

puts "signal pins: $signal_pins"
dict for {key pins} $groups {
    lassign $key group edge layer
    set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
    set sizes [lsort -unique [lmap pin $pins {format "%sx%s" [microns [lindex $pin 1] 3] [microns [lindex $pin 2] 3]}]]
    set directions [lsort -unique [lmap pin $pins {lindex $pin 3}]]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    puts [format "pins %-14s %-5s %-3s %3d %-6s %s %s to %s um, %s um" $group $edge $layer [llength $pins] \
        [join $directions /] $axis [microns [lindex $positions 0]] [microns [lindex $positions end]] [join $sizes ", "]]
}

# Supply pins: shapes per layer, with their width and extent
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        measure_fail "$net_name: no supply pin"
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] $box
        }
    }
    dict for {layer boxes} $shapes {
        set widths [lsort -unique [lmap box $boxes {microns [expr {min([$box getDX], [$box getDY])}]}]]
        set long [lsort -unique [lmap box $boxes {microns [expr {max([$box getDX], [$box getDY])}]}]]
        set centres [lsort -unique -real [lmap box $boxes {microns [expr {([$box yMin] + [$box yMax]) / 2}]}]]
        puts [format "supply pin %s %s: %d shapes, width %s um, length %s um, y centres %s um" $net_name $layer \
            [llength $boxes] [join $widths /] [join $long /] [join $centres " "]]
    }
}

# Grid: straps of each supply net by layer; via landings and other short pieces are counted apart
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        measure_fail "$net_name: no supply net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set width [expr {min([$box getDX], [$box getDY])}]
            set length [expr {max([$box getDX], [$box getDY])}]
            set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
            dict lappend layers $layer [list [microns $width 3] $direction [expr {$length >= 2.0 * $dbu}]]
        }
    }
    if {![dict size $layers]} {
        measure_fail "$net_name: no grid shapes"
        continue
    }
    foreach layer [lsort -dictionary [dict keys $layers]] {
        set straps [lmap shape [dict get $layers $layer] {expr {[lindex $shape 2] ? $shape : [continue]}}]
        set pieces [expr {[llength [dict get $layers $layer]] - [llength $straps]}]
        set widths [lsort -unique [lmap shape $straps {lindex $shape 0}]]
        set directions [lsort -unique [lmap shape $straps {lindex $shape 1}]]
        if {[llength $straps]} {
            puts [format "grid %s %s: %d straps, width %s um, %s; %d short pieces" $net_name $layer \
                [llength $straps] [join $widths /] [join $directions /] $pieces]
        } else {
            puts [format "grid %s %s: no straps; %d short pieces" $net_name $layer $pieces]
        }
    }
}

# Macros, with their lower left corner and orientation
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-40s %-18s x %s to %s, y %s to %s um, %s" [$inst getName] [$master getName] \
            [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] [$inst getOrient]]
    }
}

if {$signal_pins > 0} {
    measure_pass "pin map: $signal_pins signal pins on the die edge"
}
measure_finish
