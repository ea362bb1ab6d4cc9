# ECO 3 fallback: the edited layout routed again with every signal wire destroyed
#
# The three incremental attempts left faults between the ECO's new wires and
# the held ones that the router does not see (corner-to-corner spacing on M2
# and M3, found by sign-off's deck), as ECO 1's held-wire rounds did. So the
# edited database is routed as release 2.0's own was: every signal and clock
# wire destroyed, pin access, global route and detailed route with the
# release's settings, and no repair, so that no cell is added, moved or
# resized. The supply grid and the fill stay as they are.
#
# Usage: PNR=folder ECO3_START=edited.odb ECO3_OUT=name openroad -threads N -exit eco/eco3_reroute.tcl

source flow/setup.tcl
use_flavours {R L SL}
read_layout $::env(ECO3_START)
set block [ord::get_db_block]
set out $::env(ECO3_OUT)
file mkdir $pnr_dir/reports

# Placement stays frozen: every cell is locked for the session.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    $net clearGuides
}
utl::report "ECO 3 reroute: $destroyed nets' wires destroyed, [llength $locked] cells locked"

# The global router finds the clock nets through the timer, so the
# constraints are read first, as in the release's global-route stage.
read_corner SS
set ::clock_tree_built 1
read_flow_constraints 0
set_propagated_clock [all_clocks]

# Signals and clocks stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $pnr_dir/reports/${out}_congestion.rpt
utl::report "ECO 3 reroute, global route: [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/${out}_drc.rpt -verbose 1
utl::report "ECO 3 reroute, detailed route: [expr {[clock seconds] - $start}] s"

# Antennas, as in the release: the technology LEF has no antenna rules.
if {[check_antennas -report_file $pnr_dir/reports/${out}_antennas.txt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $pnr_dir/reports/${out}_drc.rpt -verbose 1
    check_antennas -report_file $pnr_dir/reports/${out}_antennas.txt
}

set markers 0
if {[file exists $pnr_dir/reports/${out}_drc.rpt]} {
    set report [open $pnr_dir/reports/${out}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}

# The cells go back to the placement status they had.
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
write_db $pnr_dir/$out.odb
write_def $pnr_dir/$out.def
if {$markers > 0} {
    utl::error FLW 306 "ECO 3 reroute left $markers markers"
}
utl::report "ECO 3 reroute $out: 0 markers"
