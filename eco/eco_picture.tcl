# Cells and new connections around the ECO's reload multiplexers, for eco/eco_picture.py; SHOT_DB and SHOT_TXT name the files
read_db $::env(SHOT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [expr {$value / $::dbu}]
}

# Window: the select (eco1_no_lock, eco1_reload*) and the AO22s, with a margin; the reset gates lie elsewhere
set boxes {}
foreach inst [$block getInsts] {
    if {[string match eco1_reload* [$inst getName]] || [string match eco1_no_lock [$inst getName]]} {
        lappend boxes [$inst getBBox]
    }
}
set margin [expr {int(4 * $dbu)}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]

set out [open $::env(SHOT_TXT) w]
puts $out "window [um $x0] [um $y0] [um $x1] [um $y1]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match eco1_* $name]} {
        set kind new
    } elseif {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        set kind fill
    } elseif {[regexp {^u_track\.(dwell_p|next_p|sum_p)} $name]} {
        set kind setting
    } else {
        set kind logic
    }
    puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# New connections as lines from each new cell to the cells on its nets
foreach inst [$block getInsts] {
    if {![string match eco1_* [$inst getName]]} {
        continue
    }
    set from [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set to [[$other getInst] getBBox]
            if {[$other getInst] ne $inst} {
                puts $out "line [um [expr {([$from xMin] + [$from xMax]) / 2}]] [um [expr {([$from yMin] + [$from yMax]) / 2}]]\
                    [um [expr {([$to xMin] + [$to xMax]) / 2}]] [um [expr {([$to yMin] + [$to yMax]) / 2}]]"
            }
        }
    }
}
close $out
