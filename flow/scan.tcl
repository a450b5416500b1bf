# Scan flops and chains for marten_corr, by odb
#
# ASAP7's scan flop SDFHx* has only QN, so every chain inverts at each stage. No scan flop has an
# asynchronous reset, which the RTL avoids.

set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    rx0_clk rx1_clk rx2_clk rx3_clk hclk}

# Swap every DFFHQNx* for the SDFHx* of the same drive and Vt, and tie SE to scan_en
proc scan_swap_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

        # swapMaster refuses masters with other pins, so the flop is made again under its own name
        set flop_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
        dict for {pin net} $nets {
            if {$net ne "NULL" && $net ne ""} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    if {[llength $left]} {
        error "scan: flops without a scan twin: [lrange $left 0 9]"
    }
    utl::report "scan: $swapped flops swapped to SDFH"
}

# The clock port that reaches a clock pin, through buffers and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && $candidate ne ""} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The clock gate between a clock pin and its port, or "" for an ungated pin
proc scan_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || $input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Serpentine order: rows of two microns, alternate direction in each row
proc scan_serpentine {flops upward} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / 2000}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A synchronizer's first stage is always followed by its own second stage, so that it feeds nothing else
proc scan_units {flops} {
    set block [ord::get_db_block]
    set seconds {}
    foreach flop $flops {
        set name [$flop getName]
        if {[string first ".stage1" $name] >= 0} {
            set second [$block findInst [string map {.stage1 .stage2} $name]]
            if {$second eq "NULL" || $second eq ""} {
                error "scan: [$flop getName] has no second stage"
            }
            dict set seconds [$second getName] $flop
        }
    }
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {[dict exists $seconds $name]} {
            continue
        }
        if {[string first ".stage1" $name] >= 0} {
            lappend units [list $flop [$block findInst [string map {.stage1 .stage2} $name]]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

# Stitch chains by location after global placement and write the chain list
proc scan_stitch {chain_file} {
    global scan_chain_clocks
    set block [ord::get_db_block]

    # Flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: no clock port reaches [$inst getName]"
        }
        dict lappend domains $root $inst
    }

    # Chains of one domain, in stripes from west to east
    set chains {}
    dict for {clock flops} $domains {
        set indices [lsearch -all -exact $scan_chain_clocks $clock]
        if {![llength $indices]} {
            error "scan: no chain for clock $clock"
        }
        # Flops behind one clock gate stay together, so that a chain seldom steps between trees
        set units [scan_units $flops]
        set keyed {}
        foreach unit $units {
            lassign [[lindex $unit 0] getLocation] x y
            lappend keyed [list [scan_clock_gate [[lindex $unit 0] findITerm CLK]] $x $unit]
        }
        set keyed [lsort -index 0 [lsort -integer -index 1 $keyed]]
        set keyed [lmap item $keyed {lrange $item 1 2}]
        set count [llength $keyed]
        set stripes [llength $indices]
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set first [expr {$stripe * $count / $stripes}]
            set last [expr {($stripe + 1) * $count / $stripes - 1}]
            set members [lrange $keyed $first $last]

            # North along the west half, south along the east half
            set half [expr {[llength $members] / 2}]
            set lead {}
            set heads {}
            foreach item [lrange $members 0 [expr {$half - 1}]] {
                lappend heads [lindex $item 1 0]
                dict set lead [lindex $item 1 0] [lindex $item 1]
            }
            set tails {}
            foreach item [lrange $members $half end] {
                lappend tails [lindex $item 1 0]
                dict set lead [lindex $item 1 0] [lindex $item 1]
            }
            set order {}
            foreach head [concat [scan_serpentine $heads 1] [scan_serpentine $tails 0]] {
                lappend order {*}[dict get $lead $head]
            }
            dict set chains [lindex $indices $stripe] [list $clock $order]
        }
    }

    # Connect SI from the previous QN, scan_in to the first and scan_out from the last
    set file [open $chain_file w]
    foreach index [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $index] clock order
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
                $output connect $previous
            }
        }
        if {[string first ".stage1" [[lindex $order end] getName]] >= 0} {
            error "scan: chain $index ends on a synchronizer's first stage"
        }

        # scan_out leaves its constant and takes the chain's last QN
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }

        puts $file "chain $index $clock [llength $order]"
        foreach flop $order {
            puts $file "  [$flop getName]"
        }
        utl::report "scan: chain $index on $clock, [llength $order] flops"
    }
    close $file
}
