# Clock leaves with a long wire
#
# The tree builder sizes its leaves against the Liberty limit of the cells
# (320 ps), not against the specification's clock slew of 60 ps at TT. Where a
# gated branch has few registers spread over a wide area, one BUFx12 drives up
# to 80 um of wire, and the first full pass measured 65 to 73 ps at the far
# registers (run signoff-1). Here every leaf net whose worst register clock pin
# exceeds the threshold, with placement parasitics at SS, has its registers cut
# in two by the longer side of their box, and each half gets a BUFx12 of its
# own at its centre. Both halves gain the same buffer, so the leaf stays
# balanced within itself. Rounds repeat until no leaf exceeds the threshold.
#
# The threshold sits below the limit: at SS, placement estimates and extracted
# wires differed by up to 10 ps on these leaves.

proc clock_leaf_slews {} {
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        set net [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getName]
        if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
            dict set worst $net $slew
        }
    }
    return $worst
}

proc split_clock_leaves {threshold buffer_cell {rounds 3}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set split 0
        dict for {net_name slew} [clock_leaf_slews] {
            if {$slew <= $threshold} continue
            # A half is never split again. Where the slew comes from above the
            # leaf, each split only added a level: signoff-5 put three in series
            # on one branch of fusion's sample clock, and its latest register
            # reached 350.2 ps.
            if {[string match clknet_leaf_split_* $net_name]} continue
            set net [$block findNet $net_name]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] ok x y
                if {!$ok} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend sinks [list $iterm $x $y]
            }
            if {[llength $sinks] < 2} {
                utl::warn FLW 201 [format "Clock leaf %s: %.1f ps with one sink, left as it is" $net_name $slew]
                continue
            }
            set xs [lmap s $sinks {lindex $s 1}]
            set ys [lmap s $sinks {lindex $s 2}]
            set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$dx >= $dy ? 1 : 2}]
            set sinks [lsort -integer -index $axis $sinks]
            set half [expr {[llength $sinks] / 2}]
            foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
                set pins {}
                set sx 0.0
                set sy 0.0
                foreach sink $part {
                    lassign $sink iterm x y
                    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                set n [llength $part]
                incr count
                insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                    -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] \
                    -buffer_name clkleaf_split_$count -net_name clknet_leaf_split_$count
            }
            incr split
            utl::report [format "Clock leaf %s: %.1f ps at SS over %.1f x %.1f um, %d registers split in two" \
                $net_name $slew [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [llength $sinks]]
        }
        utl::report "Clock leaves: round $round split $split nets"
        if {$split == 0} break
    }
    estimate_parasitics -placement
    set worst 0.0
    dict for {net_name slew} [clock_leaf_slews] {
        set worst [expr {max($worst, $slew)}]
    }
    utl::report [format "Clock leaves: %d buffers added, worst register clock slew %.1f ps at SS" $count $worst]
    return $count
}
