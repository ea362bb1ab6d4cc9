# Scan order against the built clock tree
#
# The chains were stitched by location before the tree existed, so neighbours
# on a chain often hang on different leaves, and every step from an early
# leaf to a later one needed hold buffers in shift mode (5,522 at signoff-4,
# most in front of SI pins). Here each domain's chains are stitched again
# once the tree is built. A chain visits its leaves in falling order of clock
# arrival, so every step between leaves launches no earlier than it captures,
# and within a leaf the flops follow the nearest neighbour. The leaves are
# shared out to the chains by position, west to east, in runs of equal flop
# count, and a leaf that straddles two runs is cut between them. Synchronizer
# first stages keep their second stage next in the chain, so no chain ends on
# a first stage.

proc scan_flop_leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc scan_clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Next scan flop on a chain, through any buffers that repair put on the way
proc scan_next_flop {net depth} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    if {$depth >= 4} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set next [scan_next_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$next ne ""} {
                return $next
            }
        }
    }
    return ""
}

# Chain from its scan_in buffer to its last flop
proc scan_chain_flops {block index} {
    set net [$block findNet scan_in_buffered_$index]
    if {$net eq "NULL"} {
        utl::error FLW 130 "scan chain $index has no scan_in_buffered_$index net"
    }
    set flops {}
    while {[set next [scan_next_flop $net 0]] ne ""} {
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Flops of one leaf in nearest-neighbour order from a starting point
proc scan_leaf_walk {units x y} {
    set order {}
    while {[llength $units] > 0} {
        set best -1
        set best_distance 0
        set index 0
        foreach unit $units {
            lassign [scan_centre [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order {*}$unit
        lassign [scan_centre [lindex $unit end]] x y
    }
    return $order
}

proc restitch_scan_chains {chains_per_domain arrival_bin_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Present chains
    set flops_of_chain {}
    set index 0
    foreach {domain count} $chains_per_domain {
        for {set chain 0} {$chain < $count} {incr chain} {
            lappend flops_of_chain [list $domain $index [scan_chain_flops $block $index]]
            incr index
        }
    }

    # Synchronizer pairs travel as one unit
    set paired [dict create]
    foreach entry $flops_of_chain {
        set flops [lindex $entry 2]
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            set inst [lindex $flops $i]
            if {[regexp {(_sync|_reset)/stage1\$} [$inst getName]]} {
                dict set paired $inst [lindex $flops [expr {$i + 1}]]
            }
        }
    }
    set seconds [dict values $paired]

    set report [open $::pnr_dir/reports/scan_chains.txt w]
    set index 0
    foreach {domain count} $chains_per_domain {
        # Units by leaf
        set leaves [dict create]
        set total 0
        foreach entry $flops_of_chain {
            lassign $entry chain_domain chain_index flops
            if {$chain_domain ne $domain} continue
            foreach inst $flops {
                if {$inst in $seconds} continue
                set unit [list $inst]
                if {[dict exists $paired $inst]} {
                    lappend unit [dict get $paired $inst]
                }
                dict lappend leaves [[scan_flop_leaf $inst] getName] $unit
                incr total [llength $unit]
            }
        }

        # Leaves west to east, cut into runs of equal flop count
        set keyed {}
        dict for {leaf units} $leaves {
            set sum_x 0
            foreach unit $units {
                incr sum_x [lindex [scan_centre [lindex $unit 0]] 0]
            }
            lappend keyed [list [expr {$sum_x / [llength $units]}] $leaf $units]
        }
        set runs [lrepeat $count [dict create]]
        set placed 0
        foreach leaf [lsort -integer -index 0 $keyed] {
            lassign $leaf x name units
            set by_x {}
            foreach unit $units {
                lappend by_x [list [lindex [scan_centre [lindex $unit 0]] 0] $unit]
            }
            foreach entry [lsort -integer -index 0 $by_x] {
                set unit [lindex $entry 1]
                set run [expr {min($count - 1, int(($placed + 0.5) * $count / $total))}]
                set run_leaves [lindex $runs $run]
                dict lappend run_leaves $name $unit
                lset runs $run $run_leaves
                incr placed [llength $unit]
            }
        }

        # Each run: leaves by falling arrival, in bins, and by y within a bin
        foreach run $runs {
            set ordered {}
            dict for {name units} $run {
                set arrival [scan_clock_arrival [lindex $units 0 0]]
                set bin [expr {int(floor($arrival / $arrival_bin_ps))}]
                set sum_y 0
                foreach unit $units {
                    incr sum_y [lindex [scan_centre [lindex $unit 0]] 1]
                }
                lappend ordered [list $bin [expr {$sum_y / [llength $units]}] $units]
            }
            set ordered [lsort -integer -index 1 $ordered]
            set ordered [lsort -integer -decreasing -index 0 $ordered]

            # Serpentine through the bins: every other bin runs south
            set serpentine {}
            set bin_leaves {}
            set current ""
            set upward 1
            foreach leaf [concat $ordered [list {end 0 {}}]] {
                if {[lindex $leaf 0] ne $current && [llength $bin_leaves] > 0} {
                    lappend serpentine {*}[expr {$upward ? $bin_leaves : [lreverse $bin_leaves]}]
                    set upward [expr {!$upward}]
                    set bin_leaves {}
                }
                set current [lindex $leaf 0]
                lappend bin_leaves $leaf
            }
            set ordered [lrange $serpentine 0 end]

            set in_net [$block findNet scan_in_buffered_$index]
            lassign [[[$in_net getFirstOutput] getInst] getLocation] x y
            set order {}
            foreach leaf $ordered {
                set walk [scan_leaf_walk [lindex $leaf 2] $x $y]
                lappend order {*}$walk
                lassign [scan_centre [lindex $walk end]] x y
            }
            scan_stitch_chain $block $index $order
            puts $report "chain $index $domain [llength $order]"
            foreach inst $order {
                puts $report "  [$inst getName]"
            }
            utl::report "Scan chain $index ($domain): [llength $order] flops on [dict size $run] leaves"
            incr index
        }
    }
    close $report
    scan_remove_dangling_buffers $block
}

# Buffers that served only the old order
proc scan_remove_dangling_buffers {block} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    utl::report "Scan order: $removed buffers of the old order removed"
}

# New chain order on the scan_in buffer's net and the scan_out buffer
proc scan_stitch_chain {block index order} {
    set previous [$block findNet scan_in_buffered_$index]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_buffer [[$out_net getFirstOutput] getInst]
    [$out_buffer findITerm A] disconnect
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] connect $previous
}
