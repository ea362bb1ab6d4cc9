# ECO 1 routing: the edited placement from new guides, with every wire destroyed
#
# The incremental route of the touched nets with every other wire held left
# corner-spacing markers between routed and held nets, and its rounds did not
# converge (runs/eco1_layout.rst). So the edited layout is routed as release
# 1.0's own was: every signal and clock wire destroyed, pin access, global
# route and detailed route with the release's settings, and no repair, so that
# no cell is added, moved or resized here. The supply grid stays as it is.

source flow/setup.tcl
read_views
read_db $pnr_dir/5_1_edit.odb
set block [ord::get_db_block]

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
}
utl::report "ECO 1 routing: $destroyed nets' wires destroyed, [llength $locked] cells locked"

# The global router finds the clock nets through the timer, so the
# constraints are read first, as in the release's global-route stage.
read_corner SS
set ::clock_tree_built 1
read_flow_constraints 0
set_propagated_clock [all_clocks]

# Signals and clocks stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

file mkdir $pnr_dir/reports
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $pnr_dir/reports/eco_congestion.rpt
utl::report "ECO 1 global route: [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/eco_route_drc.rpt -verbose 1
utl::report "ECO 1 detailed route: [expr {[clock seconds] - $start}] s"

# Antennas, as in the release: the technology LEF has no antenna rules.
if {[check_antennas -report_file $pnr_dir/reports/eco_antennas.txt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $pnr_dir/reports/eco_route_drc.rpt -verbose 1
    check_antennas -report_file $pnr_dir/reports/eco_antennas.txt
}

# The router's own count of markers must be zero.
source eco/route_markers.tcl
set markers [route_markers $pnr_dir/reports/eco_route_drc.rpt]
if {$markers > 0} {
    utl::error FLW 240 "ECO 1 routing left $markers markers"
}
utl::report "ECO 1 routing left 0 markers"

# The cells go back to the placement status they had.
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
write_db $pnr_dir/5_2_rerouted.odb
