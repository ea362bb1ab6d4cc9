# Hold buffers of the clock tree and global route stages, by the endpoint they serve

source flow/setup.tcl
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$pnr_dir/reports/hold_buffers.txt"}]
foreach file [list $pnr_dir/3_scan.odb $pnr_dir/4_cts.odb $pnr_dir/5_1_grt.odb $pnr_dir/6_final.odb $pnr_dir/6_final.spef] {
    if {![file exists $file]} {
        utl::error FLW 140 "no $file"
    }
}

# repair_timing -hold names its buffers hold<N>. Setup and design repair name
# theirs rebuffer, wire, load_slew or clone, and the tree builder clkbuf,
# clkload or delaybuf, so the name alone tells them apart.
proc is_hold_buffer {name} {
    return [regexp {(^|/)hold[0-9]+$} $name]
}

# Hold buffers of each stage's database
proc hold_buffer_names {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[is_hold_buffer [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

proc added {before after} {
    return [lmap name [dict keys $after] {
        if {[dict exists $before $name]} continue
        set name
    }]
}

set after_scan [hold_buffer_names $pnr_dir/3_scan.odb]
set after_tree [hold_buffer_names $pnr_dir/4_cts.odb]
set after_route [hold_buffer_names $pnr_dir/5_1_grt.odb]
set stage_buffers [dict create tree [added $after_scan $after_tree] route [added $after_tree $after_route]]

# Final layout with both corners and the flow's constraints
# The flow times the test controls free, as repair saw them, so hold on the scan
# inputs is counted here too.
use_flavours {R L SL}
read_corners {SS FF}
read_layout $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_flow_constraints 0
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
read_spef -corner ss $pnr_dir/6_final.spef
read_spef -corner ff $pnr_dir/6_final.spef
suppress_message STA 1010
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Endpoint kind of a load pin
proc pin_kind {iterm} {
    global macro_masters
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] in $macro_masters} {
        return memory
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return scan
    }
    if {[$master isSequential] && $pin eq "D"} {
        return data
    }
    return other
}

# Timing endpoints in the fanout of a cell, as {kind pin} pairs
proc fanout_endpoints {inst limit} {
    set endpoints {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set next {}
        foreach cell $pending {
            if {[incr limit -1] < 0} {
                utl::error FLW 142 "fanout of hold buffer [$inst getName] is too wide to follow"
            }
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach bterm [[$output getNet] getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend endpoints [list port [get_ports [$bterm getName]]]
                    }
                }
                foreach iterm [[$output getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[[$load getMaster] isBlock] || [[$load getMaster] isSequential]} {
                        lappend endpoints [list [pin_kind $iterm] \
                            [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
                    } elseif {![dict exists $seen $load]} {
                        dict set seen $load 1
                        lappend next $load
                    }
                }
            }
        }
        set pending $next
    }
    return $endpoints
}

# Endpoint kind of each hold buffer
# Most buffers reach endpoints of one kind. Where the fanout mixes kinds, the
# buffer counts under the endpoint with the least hold slack at SS or FF.
set kind_of [dict create]
set by_slack 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name]} continue
    set endpoints [fanout_endpoints $inst 5000]
    set found [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 0}]]
    if {[llength $found] == 1} {
        dict set kind_of $name $found
        continue
    }
    set worst ""
    foreach endpoint $endpoints {
        lassign $endpoint kind pin
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            dict set kind_of $name $kind
        }
    }
    if {$worst eq ""} {
        set reached [expr {[llength $found] ? "only untimed endpoints" : "no endpoint"}]
        utl::error FLW 141 "endpoint of hold buffer $name cannot be classified: its fanout reaches $reached"
    }
    incr by_slack
}

# Counts per stage
set kinds {scan data memory port other}
set labels {scan "scan input (SI)" data "functional D" memory "memory input" port "output port" other "other"}
set counts [dict create]
foreach column {tree route final} {
    foreach kind [concat $kinds removed] {
        dict set counts [list $column $kind] 0
    }
}
dict for {column names} $stage_buffers {
    foreach name $names {
        set kind [expr {[dict exists $kind_of $name] ? [dict get $kind_of $name] : "removed"}]
        dict incr counts [list $column $kind]
    }
}
dict for {name kind} $kind_of {
    dict incr counts [list final $kind]
}

# Placed cells and their area
set cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {double($area) / $dbu / $dbu}]

# Scan wire
# Every net from a chain's driving flop or scan_in up to an SI pin or scan_out,
# through the buffers in between. A flop's QN net also carries its functional
# loads and counts whole.
proc driver_nets {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend nets $net
    }
    return $nets
}

set scan_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach driver_net [driver_nets $net] {
        dict set scan_nets $driver_net 1
    }
}
foreach bterm [$block getBTerms] {
    if {![string match {scan_[io]*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach driver_net [driver_nets [$bterm getNet]] {
        dict set scan_nets $driver_net 1
    }
}

# Length of a routed net from its wire's paths
set decoder [odb::dbWireDecoder]
proc wire_length {net} {
    global decoder
    $decoder begin [$net getWire]
    set length 0
    set points [dict create]
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_VWIRE} {
            set previous ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
            set previous [dict get $points [$decoder getJunctionValue]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
            dict set points [$decoder getJunctionId] $previous
        }
    }
    return $length
}

set routed_length 0
set routed 0
set estimated_length 0
set estimated 0
foreach net [dict keys $scan_nets] {
    if {[$net getWire] ne "NULL"} {
        set routed_length [expr {$routed_length + [wire_length $net]}]
        incr routed
    } else {
        set box [$net getTermBBox]
        set estimated_length [expr {$estimated_length + [$box dx] + [$box dy]}]
        incr estimated
    }
}

# Report
set lines {}
lappend lines "Hold buffers by endpoint, $pnr_dir"
lappend lines [format "%-18s %10s %12s %12s" endpoint "clock tree" "global route" "final layout"]
foreach kind [concat $kinds removed] {
    set label [expr {$kind eq "removed" ? "not in final" : [dict get $labels $kind]}]
    lappend lines [format "%-18s %10d %12d %12d" $label \
        [dict get $counts [list tree $kind]] [dict get $counts [list route $kind]] \
        [dict get $counts [list final $kind]]]
}
lappend lines [format "%-18s %10d %12d %12d" total [llength [dict get $stage_buffers tree]] \
    [llength [dict get $stage_buffers route]] [dict size $kind_of]]
lappend lines "[expr {[dict size $kind_of] - $by_slack}] buffers reach one kind of endpoint, $by_slack by the least hold slack"
lappend lines [format "Placed cells (no taps, fillers, decaps or memories): %d, area %.2f um2" $cells $area]
lappend lines [format "Scan wire: %d nets, %.1f um routed on %d, %.1f um half-perimeter on %d unrouted" \
    [dict size $scan_nets] [expr {double($routed_length) / $dbu}] $routed \
    [expr {double($estimated_length) / $dbu}] $estimated]

file mkdir [file dirname $report_file]
set output [open $report_file w]
foreach line $lines {
    puts $line
    puts $output $line
}
close $output
