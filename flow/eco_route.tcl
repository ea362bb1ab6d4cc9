# ECO routing: the nets that the ECO stage touched, then timing as routed

source flow/setup.tcl
read_views
read_corners {SS FF}
read_db $pnr_dir/5_eco_edit.odb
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

set start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/5_eco_drc.rpt -verbose 1
utl::report "ECO detailed route: [expr {[clock seconds] - $start}] s"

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
