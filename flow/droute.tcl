# Detailed routing stage: from the global-route database, in a session of its own

source flow/setup.tcl
read_views
read_db $pnr_dir/5_1_grt.odb

# Signals and clocks stay on M7 and below, since M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

set start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -verbose 1
utl::report "Detailed route: [expr {[clock seconds] - $start}] s"

# Antennas
# The ASAP7 technology LEF carries no antenna rules, so this normally finds
# nothing. Any violation gets jumpers and one more detailed route.
write_db $pnr_dir/5_2_droute.odb
if {[check_antennas -report_file $pnr_dir/reports/antennas.txt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $pnr_dir/reports/5_route_drc.rpt -verbose 1
    check_antennas -report_file $pnr_dir/reports/antennas.txt
}

write_db $pnr_dir/5_route.odb
