# Scan stitching stage: chains by clock domain and location, ends on the scan ports

source flow/setup.tcl
read_views
read_corner SS
read_db $pnr_dir/3_place.odb
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains_per_domain {core_clk 7 ring_clk 1}

source flow/clock_domain.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_per_domain $port]} {
        utl::error FLW 120 "[$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend domain_flops $port $inst
}

# Synchronizer pairs
# A first stage may feed only its second stage, so the chain runs from each first
# stage straight into the flop that its output reaches through at most two gates
# (an inverter, or the gate of the synchronous reset).
proc data_followers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {$depth < 2 && ![[$inst getMaster] isSequential]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[data_followers [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![regexp {(_sync|_reset)/stage1\$} [$inst getName]]} continue
    set followers [data_followers [[$inst findITerm QN] getNet] 0]
    if {[llength $followers] != 1} {
        utl::error FLW 121 "synchronizer stage [$inst getName] feeds [llength $followers] flops"
    }
    dict set second_stage $inst [lindex $followers 0]
    utl::report "Synchronizer [$inst getName] keeps [[lindex $followers 0] getName] next in its chain"
}
set paired [dict values $second_stage]

# Chain order
# Each domain is cut into strips of equal flop count by x, one chain a strip. A
# chain runs north through the west half of its strip and back south through the
# east half, in serpentine bands of four rows, so both ends lie near the scan pins
# on the south edge.
set band [expr {4 * 0.270 * $dbu}]
proc band_order {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $keyed] {
        lappend ordered $entry
    }
    set result {}
    foreach entry [lsort -integer -index 0 $ordered] {
        lappend result [lindex $entry 2]
    }
    return $result
}

set chains {}
foreach {domain count} $chains_per_domain {
    set keyed {}
    foreach inst [dict get $domain_flops $domain] {
        if {$inst in $paired} continue
        lappend keyed [list [lindex [centre $inst] 0] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $keyed $first $last]
        set half [expr {[llength $strip] / 2}]
        set west {}
        set east {}
        foreach entry [lrange $strip 0 [expr {$half - 1}]] {
            lappend west [lindex $entry 1]
        }
        foreach entry [lrange $strip $half end] {
            lappend east [lindex $entry 1]
        }
        set order {}
        foreach inst [concat [band_order $west $band 1] [band_order $east $band 0]] {
            lappend order $inst
            if {[dict exists $second_stage $inst]} {
                lappend order [dict get $second_stage $inst]
            }
        }
        lappend chains [list $domain $order]
    }
}

# Stitching
# scan_in gets a buffer next to its pin. scan_out is driven in the netlist by a
# buffer on a tie cell, so the chain's last output takes the tie's place.
set input_master [$db findMaster BUFx4_ASAP7_75t_L]
set report [open $pnr_dir/reports/scan_chains.txt w]
set index 0
foreach entry $chains {
    lassign $entry domain order
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

    set in_buffer [odb::dbInst_create $block $input_master scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $buffered
    set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $in_buffer setPlacementStatus PLACED

    set previous $buffered
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_buffer [[$out_net getFirstOutput] getInst]
    if {![string match BUF* [[$out_buffer getMaster] getName]]} {
        utl::error FLW 122 "scan_out\[$index\] is not driven by a buffer"
    }
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $index $domain [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    utl::report "Scan chain $index ($domain): [llength $order] flops"
    incr index
}
close $report

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $pnr_dir/3_scan.odb
