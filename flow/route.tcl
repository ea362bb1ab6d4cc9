# Global routing stage: global route with repair on its parasitics

source flow/setup.tcl
read_views
read_corners {SS FF}
read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_flow_dont_use

# Layers
# Signals and clocks stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
set start [clock seconds]
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $pnr_dir/reports/congestion.rpt
utl::report "Global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics
# Slew and capacitance keep a fifth of their limits in hand. Repaired to the
# limit, a BUFx5 that drives 86 loads of a fused buffer's read enable reached
# 384 ps at SS once the wires were extracted, against Liberty's 320 ps.
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Setup keeps 15 ps in hand. On signoff-4 the routed reading came out 5.6 ps
# below this stage's (+5.1 to -0.5 ps), and a repair after routing costs a
# detailed route of the whole block again.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr_dir/reports/congestion_repair.rpt
utl::report "Repair at global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
write_db $pnr_dir/5_1_grt.odb
