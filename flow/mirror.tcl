# Cell mirroring in a fixed order
#
# The detailed placer's optimize_mirroring visits nets from a map that its
# objects' addresses order, and sorts them by length with an unstable sort, so
# nets of equal length come in an order that depends on where the session
# allocated them. In release run signoff-13 it gave three cells another
# orientation than in signoff-12, from the same legal placement, and every
# later stage followed. This proc does the same greedy step in an order that
# depends only on the layout: nets by half-perimeter, longest first, equal
# lengths by name; the cells with a pin on the edge of a net's box in that
# order, each once; and each cell is flipped about its vertical axis where the
# half-perimeter of its nets falls, and left as it was where it does not.
#
# Supply and special nets, and nets of more than max_pins pins (clock trunks,
# enables), do not count, as in the placer's own step. Fixed cells (taps,
# spares) and blocks keep their orientation.

proc mirror_net_box {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {{max_pins 100}} {
    set block [ord::get_db_block]
    set lengths [dict create]
    set order {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $max_pins || [llength $iterms] + [llength [$net getBTerms]] < 2} continue
        set length [mirror_net_box $net]
        dict set lengths $net $length
        lappend order [list $length [$net getName] $net]
    }
    # lsort is a merge sort, so equal lengths keep their name order.
    set order [lsort -index 1 $order]
    set order [lsort -integer -decreasing -index 0 $order]

    set candidates {}
    set seen [dict create]
    foreach entry $order {
        set net [lindex $entry 2]
        set box [$net getTermBBox]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen $inst]} continue
            if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            if {$x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax]} {
                dict set seen $inst 1
                lappend candidates $inst
            }
        }
    }

    set flips {R0 MY MY R0 MX R180 R180 MX}
    set before_total 0
    dict for {net length} $lengths {
        incr before_total $length
    }
    set mirrored 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $lengths $net] && $net ni $nets} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} continue
        set before 0
        foreach net $nets {
            incr before [dict get $lengths $net]
        }
        set orient [$inst getOrient]
        if {![dict exists $flips $orient]} continue
        $inst setLocationOrient [dict get $flips $orient]
        set after 0
        set new_lengths {}
        foreach net $nets {
            set length [mirror_net_box $net]
            incr after $length
            lappend new_lengths $net $length
        }
        if {$after < $before} {
            incr mirrored
            foreach {net length} $new_lengths {
                dict set lengths $net $length
            }
        } else {
            $inst setLocationOrient $orient
        }
    }
    set after_total 0
    dict for {net length} $lengths {
        incr after_total $length
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::report [format "Mirroring: %d of %d candidates flipped, half-perimeter of the counted nets %.1f to %.1f um" \
        $mirrored [llength $candidates] [expr {double($before_total) / $dbu}] [expr {double($after_total) / $dbu}]]
    return $mirrored
}
