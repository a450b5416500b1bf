# Hand-off abstract of marten_corr from the flow's write_abstract_lef output
#   tclsh tools/handoff_lef.tcl FLOW_LEF TECH_LEF OUT_LEF

proc read_text {path} {
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

proc fail {message} {
    puts stderr "handoff_lef: $message"
    exit 1
}

lassign $argv flow_lef tech_lef out_lef
foreach path [list $flow_lef $tech_lef] {
    if {![file readable $path]} {
        fail "missing input $path"
    }
}

# Routing pitches of the kit
set pitches {}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^LAYER (M[0-9])\s*$} $line -> layer]} {
        continue
    }
    if {$layer ne "" && [regexp {^\s*PITCH ([0-9.]+)} $line -> pitch]} {
        dict set pitches $layer $pitch
        set layer ""
    }
}

set text [read_text $flow_lef]
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    fail "no SIZE in $flow_lef"
}

# Pins {name {use {layer rect ...}}} and obstructions {layer {rect ...}}, line by line
set pins {}
set covered {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set section pin
        set use ""
        set shapes {}
    } elseif {$section eq "pin" && [regexp {^  END } $line]} {
        dict set pins $name [list $use $shapes]
        set section ""
    } elseif {$line eq "  OBS"} {
        set section obstruction
    } elseif {$section eq "obstruction" && $line eq "  END"} {
        set section ""
    } elseif {[regexp {USE (\w+) ;} $line -> word]} {
        set use $word
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
        continue
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$section eq "pin"} {
            lappend shapes $layer [list $x0 $y0 $x1 $y1]
        } elseif {$section eq "obstruction"} {
            dict lappend covered $layer [list $x0 $y0 $x1 $y1]
        }
    }
}

# Supplies on M8, signal pins on M4 at the east and west edges and on M5 at the north and south edges
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] ne $use} {
        fail "no $use pin $name"
    }
}
set signals 0
dict for {name pin} $pins {
    lassign $pin use shapes
    foreach {layer rect} $shapes {
        lassign $rect x0 y0 x1 y1
        if {$use in {POWER GROUND}} {
            set expected M8
        } elseif {$x0 == 0 || $x1 == $width} {
            set expected M4
        } elseif {$y0 == 0 || $y1 == $height} {
            set expected M5
        } else {
            fail "signal pin $name has a shape off the edge"
        }
        if {$layer ne $expected} {
            fail "pin $name is on $layer, not $expected"
        }
    }
    if {$use eq "SIGNAL"} {
        incr signals
    }
}

# Obstructions
if {![dict size $covered]} {
    fail "no obstructions in $flow_lef"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer]} {
        fail "no obstruction on $layer"
    }
}

# The rectangles of rect outside every cut, in vertical slabs, with equal neighbouring slabs merged
proc subtract {rect cuts} {
    lassign $rect x0 y0 x1 y1
    set edges [list $x0 $x1]
    set inside {}
    foreach cut $cuts {
        lassign $cut a b c d
        if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1} {
            continue
        }
        set cut [list [expr {max($a, $x0)}] [expr {max($b, $y0)}] [expr {min($c, $x1)}] [expr {min($d, $y1)}]]
        lappend inside $cut
        lappend edges [lindex $cut 0] [lindex $cut 2]
    }
    set edges [lsort -real -unique $edges]
    set slabs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach cut $inside {
            lassign $cut a b c d
            if {$a < $right && $c > $left} {
                lappend spans [list $b $d]
            }
        }
        set free {}
        set y $y0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span b d
            if {$b > $y} {
                lappend free [list $y $b]
            }
            set y [expr {max($y, $d)}]
        }
        if {$y < $y1} {
            lappend free [list $y $y1]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $free]
        }
    }
    set result {}
    foreach slab $slabs {
        lassign $slab left right free
        foreach span $free {
            lappend result [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $result
}

# The M8 obstruction covers the supply straps, so each strap, widened by one pitch, is cut out of it to
# let the chip grid drop its vias. M8 holds nothing but the straps.
set cuts {}
foreach name {VDD VSS} {
    foreach {layer rect} [lindex [dict get $pins $name] 1] {
        set margin [dict get $pitches $layer]
        lassign $rect x0 y0 x1 y1
        dict lappend cuts $layer [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
            [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}
set rewritten "  OBS"
set count 0
dict for {layer rects} $covered {
    append rewritten "\n    LAYER $layer ;"
    foreach rect $rects {
        if {[dict exists $cuts $layer]} {
            set pieces [subtract $rect [dict get $cuts $layer]]
        } else {
            set pieces [list $rect]
        }
        foreach piece $pieces {
            append rewritten "\n     RECT  [join [lmap value $piece { format %.3f $value }] { }] ;"
            incr count
        }
    }
}
append rewritten "\n  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$rewritten" text

set target [open $out_lef w]
puts -nonewline $target "# Generated by tools/handoff_lef.tcl from the flow's write_abstract_lef output\n$text"
close $target
puts "handoff_lef: $signals signal pins, VDD and VSS on M8, $count obstruction rectangles on [dict size $covered] layers"
