# Instance boxes for the layout picture: unit x0 y0 x1 y1 (um); SHOT_DB and SHOT_TXT name the files
read_db $::env(SHOT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SHOT_TXT) w]
set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax]/double($dbu)}] [expr {[$die yMax]/double($dbu)}]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {[string match TAPCELL* $master]} {
        continue
    } elseif {[regexp {^(u_corr\.u_[xy]_bank|u_[a-z]+|g_lane)} $name -> unit] && [string match SDFH* $master]} {
    } else {
        set unit logic
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        puts $out "pin [expr {[$box xMin]/double($dbu) - 0.6}] [expr {[$box yMin]/double($dbu) - 0.6}] [expr {[$box xMax]/double($dbu) + 0.6}] [expr {[$box yMax]/double($dbu) + 0.6}]"
    }
}
close $out
