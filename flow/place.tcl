# Placement stage: port buffers, global placement, repair and legalization

source flow/setup.tcl
source flow/mirror.tcl
read_views
read_corner SS
read_db $pnr_dir/2_floorplan.odb
utl::teeStringBegin
read_flow_constraints
set sdc_log [utl::teeStringEnd]
set_wire_parasitics
set_flow_dont_use

# Flow gates
# A constraint that matches nothing, an unconstrained endpoint, a memory off its
# site or a supply pin left open stops the flow here.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
            && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        if {[$inst getPlacementStatus] ne "FIRM" || !$inside} {
            utl::error FLW 110 "memory [$inst getName] is not fixed inside the core"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 111 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $sdc_log unmatched]} {
    utl::error FLW 112 "constraint matches nothing: $unmatched"
}
file mkdir $pnr_dir/reports
check_setup -verbose -unconstrained_endpoints > $pnr_dir/reports/unconstrained.txt
set report [open $pnr_dir/reports/unconstrained.txt]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
    puts $unconstrained
    utl::error FLW 113 "unconstrained endpoints"
}

# Port buffers
buffer_ports

# Global placement
# One timing-driven pass, at 30% overflow, keeps the step inside the CI budget.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60 \
    -timing_driven_net_reweight_overflow {30}
utl::report "Global placement: [expr {[clock seconds] - $start}] s"
write_db $pnr_dir/3_3_place_gp.odb
estimate_parasitics -placement

# Pin channels
# The detailed placer takes any blockage with a density limit as a hard one. The
# channels have steered global placement, so they become soft keep-outs that the
# legalizer and the later buffers may use.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        set box [$blockage getBBox]
        set region [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        odb::dbBlockage_destroy $blockage
        create_blockage -region $region -soft
    }
}

# Electrical repair
# Setup repair waits for the clock tree, where port budgets follow the tree.
set start [clock seconds]
repair_design
utl::report "Electrical repair: [expr {[clock seconds] - $start}] s"

# Legalization
set start [clock seconds]
detailed_placement
# Mirroring in a fixed order (flow/mirror.tcl): the placer's own
# optimize_mirroring did not repeat from one session to the next.
mirror_cells
check_placement -verbose
utl::report "Detailed placement: [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $pnr_dir/3_place.odb
