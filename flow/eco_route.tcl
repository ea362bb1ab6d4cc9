# ECO routing: the nets that the ECO stage touched, then timing as routed

source flow/setup.tcl
use_flavours {R L SL}
read_corners {SS FF}
read_layout $pnr_dir/5_eco_edit.odb
set ::clock_tree_built 1
read_flow_constraints 0
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]
source flow/eco_timing.tcl

# Supply pins of the new cells
global_connect

# Detailed route of the touched nets
# The router reads the other nets' wires as they are and routes the nets
# without wires within their guides.
set_routing_layers -signal M2-M7 -clock M4-M7
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# From a fresh session the router finds the pins' access points for the whole
# block again, and it can stop with DRT-1231 (a pin without access point) on a
# net that the ECO did not touch. As 'signoff help closing' advises, that
# net's wires are removed too, its guides kept, and the route starts again.
proc access_failures {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
proc add_pin_guides {net} {
    global block
    set tech [[$block getDataBase] getTech]
    set grid [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set die [$block getDieArea]
    set pins [$net getTermBBox]
    set box [odb::Rect]
    $box init [expr {max([$die xMin], ([$pins xMin] / $gcell - 1) * $gcell)}] \
        [expr {max([$die yMin], ([$pins yMin] / $gcell - 1) * $gcell)}] \
        [expr {min([$die xMax], ([$pins xMax] / $gcell + 2) * $gcell)}] \
        [expr {min([$die yMax], ([$pins yMax] / $gcell + 2) * $gcell)}]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
    }
}

set start [clock seconds]
set attempt 0
set released {}
while 1 {
    incr attempt
    set log $pnr_dir/eco/droute_$attempt.log
    if {![catch {tee -file $log {detailed_route -output_drc $pnr_dir/reports/5_eco_drc.rpt -verbose 1}} message]} {
        break
    }
    set pins [access_failures $log]
    if {[llength $pins] == 0 || $attempt >= 4} {
        utl::error FLW 117 "ECO detailed route failed on attempt $attempt: $message"
    }
    foreach pin $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            utl::error FLW 118 "ECO detailed route: no net on $pin, which has no access point"
        }
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getGuides]] == 0} {
            add_pin_guides $net
        }
        lappend released [$net getName]
        utl::report "ECO detailed route, attempt $attempt: $pin has no access point; the wires of [$net getName] are removed"
    }
}
utl::report "ECO detailed route: [expr {[clock seconds] - $start}] s, $attempt attempts, [llength [lsort -unique $released]] nets released for DRT-1231"

# Wires and markers
set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
    utl::error FLW 107 "ECO left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
set markers 0
if {[file exists $pnr_dir/reports/5_eco_drc.rpt]} {
    set report [open $pnr_dir/reports/5_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$markers > 0} {
    utl::error FLW 112 "ECO routing left $markers markers (reports/5_eco_drc.rpt)"
}

# Timing after the ECO
extract repaired
mode_readings "after repair"
lassign [slacks "after repair"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_repaired.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_repaired.rpt
write_db $pnr_dir/5_eco.odb
