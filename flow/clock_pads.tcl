# Balancing pads of the clock tree
#
# The tree builder evens out its branches with chains of delay buffers
# (delaybuf_*), which it counts by its own delay model of the branches. On
# revision C's layout that model padded the register tree and the fusion unit's
# sample gates well past the branches that it left unpadded: with extracted
# wires at SS, the registers arrived at 333.5 ps on average and the sample
# gates' registers at 365.6 ps, against 300 to 335 ps at the unpadded gated
# branches, so the tree missed both its insertion and its skew target (run
# signoff-17).
#
# Here the timer measures the built tree with placement parasitics instead.
# The reference is the median arrival of the sinks that no pad delays, which is
# as early as the tree can bring its deepest branches. Chains of pads are
# visited from the leaves up, and a chain loses its last pad as long as that
# brings the mean arrival of the sinks below it closer to the reference. A
# branch at or before the reference keeps every pad.

proc pad_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc is_pad {inst} {
    return [string match delaybuf* [$inst getName]]
}

# Clock pins below a net, through buffers, inverters and clock gates, each with
# a flag that tells whether a pad lies between the net and the pin
proc clock_sinks_below {net padded {depth 0}} {
    set sinks {}
    if {$net eq "NULL" || $depth > 40} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $padded]
        } elseif {[string match ICG* $name]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lappend sinks {*}[clock_sinks_below [[$inst findITerm GCLK] getNet] $padded [expr {$depth + 1}]]
        } elseif {[$master isSequential]} {
            lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $padded]
        } elseif {[regexp {^(BUF|INV)} $name]} {
            set below [expr {$padded || [is_pad $inst]}]
            lappend sinks {*}[clock_sinks_below [[$inst findITerm Y] getNet] $below [expr {$depth + 1}]]
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [pad_arrival [lindex $sink 0]]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# The pad that drives a pad's input net alone, or NULL
proc pad_above {pad} {
    set net [[$pad findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        return NULL
    }
    set inst [$driver getInst]
    return [expr {[is_pad $inst] ? $inst : "NULL"}]
}

# The only load of a pad's output net, if that load is a pad, or NULL
proc pad_below {pad} {
    set net [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads [$iterm getInst]
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [is_pad [lindex $loads 0]]} {
        return [lindex $loads 0]
    }
    return NULL
}

proc pads_above {inst} {
    set count 0
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set up [$driver getInst]
        if {[is_pad $up]} {
            incr count
        }
        set input [$up findITerm [expr {[string match ICG* [[$up getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $count
}

# Takes a pad out: its loads go onto its input net.
proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

proc trim_clock_pads {clock} {
    set block [ord::get_db_block]
    set root [$block findNet $clock]
    estimate_parasitics -placement
    set sinks [clock_sinks_below $root 0]
    set free {}
    foreach sink $sinks {
        if {![lindex $sink 1]} {
            lappend free [pad_arrival [lindex $sink 0]]
        }
    }
    set pads {}
    foreach inst [$block getInsts] {
        if {[is_pad $inst] && [clock_port [[$inst findITerm A] getNet]] eq $clock} {
            lappend pads $inst
        }
    }
    if {[llength $free] == 0 || [llength $pads] == 0} {
        utl::report "Clock pads: $clock has [llength $pads] pads and [llength $free] unpadded sinks, none taken out"
        return
    }
    set free [lsort -real $free]
    set reference [lindex $free [expr {[llength $free] / 2}]]
    utl::report [format "Clock pads: %s has %d pads; %d of %d sinks unpadded, median %.1f ps" \
        $clock [llength $pads] [llength $free] [llength $sinks] $reference]

    # The last pad of each chain, deepest chains first
    set bottoms {}
    foreach pad $pads {
        if {[pad_below $pad] eq "NULL"} {
            lappend bottoms [list $pad [pads_above $pad]]
        }
    }
    set removed 0
    foreach entry [lsort -integer -decreasing -index 1 $bottoms] {
        set pad [lindex $entry 0]
        set first_name [$pad getName]
        set taken 0
        set before ""
        while {$pad ne "NULL"} {
            estimate_parasitics -placement
            set below [clock_sinks_below [[$pad findITerm Y] getNet] 1]
            if {[llength $below] == 0} break
            set mean [mean_arrival $below]
            if {$before eq ""} {
                set before $mean
            }
            set delay [expr {[pad_arrival [$pad getName]/Y] - [pad_arrival [$pad getName]/A]}]
            if {$mean - $reference <= $delay / 2.0} break
            set up [pad_above $pad]
            remove_pad $pad
            incr taken
            incr removed
            set pad $up
        }
        if {$taken > 0} {
            estimate_parasitics -placement
            set after [mean_arrival $below]
            utl::report [format "Clock pads: %d taken out above %s (%d sinks, mean %.1f ps, was %.1f ps)" \
                $taken $first_name [llength $below] $after $before]
        }
    }
    utl::report "Clock pads: $removed of [llength $pads] pads of $clock taken out"
}
