# ECO 1 routed database: the routed layout, checked and timed as routed
#
# ECO_ROUTED names the routed database: 5_2_rerouted.odb from the route with
# every wire destroyed (eco/eco_reroute.tcl), or 5_2_joined.odb from the
# incremental rounds (eco/route_rounds.sh), whose wiring is also compared
# with its sources and which goes on as 5_eco_rounds.odb.

source flow/setup.tcl
read_views
read_corners {SS FF}
set routed_db $::env(ECO_ROUTED)
if {$routed_db ni {5_2_rerouted.odb 5_2_joined.odb}} {
    utl::error FLW 232 "ECO 1: unknown routed database $routed_db"
}
read_db $pnr_dir/$routed_db
set block [ord::get_db_block]

# Every net with two pins or more has wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 230 "ECO 1: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# Routed nets wired as in the scratch session, every other net as edited
if {$routed_db eq "5_2_joined.odb"} {
    write_def $pnr_dir/eco/joined.def
    exec python3 eco/hold_nets.py compare $pnr_dir/eco/joined.def --routed $pnr_dir/5_2_routed.def \
        --edited $pnr_dir/5_1_edit.def --touched $pnr_dir/eco/routed_nets.txt >@ stdout
}

# Timing as routed, both modes at SS and FF
set ::clock_tree_built 1
read_flow_constraints 0
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
file mkdir $pnr_dir/eco
source flow/eco_timing.tcl
extract routed
mode_readings "ECO 1 as routed"
lassign [slacks "ECO 1 as routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_routed.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_routed.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_ring/u_registers/subbands_high*] -filter "direction == input"] \
    -group_path_count 20 > $pnr_dir/eco/hold_new_flops.rpt
if {$setup < 0 || $hold < 0} {
    utl::error FLW 231 [format "ECO 1 misses timing as routed: setup %.1f ps, hold %.1f ps" $setup $hold]
}
# The session's database has been extracted, and the extractor puts every
# wire into connected order, which drops the router's patches. So the routed
# database goes on as it was read.
# The rounds' result is kept apart from the release's route.
set out [expr {$routed_db eq "5_2_joined.odb" ? "5_eco_rounds.odb" : "5_eco.odb"}]
file copy -force $pnr_dir/$routed_db $pnr_dir/$out
file mtime $pnr_dir/$out [clock seconds]
