# Clock network power of a placed stage, at TT with placement estimates
#
# A readout for comparing two builds of the clock tree before routing, not a
# sign-off figure: sign-off's power comes from the routed, extracted layout and
# the workload's activity. Here every clock net toggles at its clock's rate and
# no data activity is set, so only the clock group of report_power is read:
# the tree's buffers and inverters, the clock pins of flops and gates, and
# their wires. Usage: PNR=... CLOCK_POWER_ODB=4_cts.odb openroad scripts/clock_power.tcl

source flow/setup.tcl
set odb $pnr_dir/$::env(CLOCK_POWER_ODB)
if {![file exists $odb]} {
    utl::error FLW 170 "no database $odb"
}
read_views
read_corner TT
read_layout $odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement

# Tree cells are those that the tree builder and flow/clock_leaves.tcl name.
# A cell's power holds the switching of the net that it drives.
proc tree_cell {name} {
    return [expr {[regexp {^(clkbuf|clkleaf_split|clkload)} $name] || [string match *delaybuf* $name]}]
}
set scene [sta::cmd_scene]
set sums [dict create tree 0.0 spare_flops 0.0]
set counts [dict create tree 0 spare_flops 0]
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[tree_cell $name]} {
        set kind tree
    } elseif {[string match spare_* $name] && [string match SDFH* $master]} {
        set kind spare_flops
    } else {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    dict set sums $kind [expr {[dict get $sums $kind] + $total}]
    dict incr counts $kind
}
utl::report "Clock power: $odb"
foreach kind {tree spare_flops} {
    utl::report [format "Clock power: %-12s %5d cells %8.3f mW" $kind [dict get $counts $kind] \
        [expr {[dict get $sums $kind] * 1e3}]]
}
report_power
