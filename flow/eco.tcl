# ECO stage: setup repair by threshold flavour on the routed layout, with extracted wires

source flow/setup.tcl
read_views
read_corners {SS FF}
read_db $pnr_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]
file mkdir $pnr_dir/eco
set_via_resistance
define_process_corner -ext_model_index 0 X

proc extract {name} {
    global platform_dir pnr_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $pnr_dir/eco/$name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $pnr_dir/eco/$name.spef
    }
}

proc slacks {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    utl::report [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" \
        $label $setup $hold $tns]
    return [list $setup $hold]
}

# Clock arrivals at SS, as scripts/clock_tree_check.tcl reads them: register
# clock pins and the memories' clock pins on core_clk, without the derates.
proc core_clock_arrivals {} {
    unset_timing_derate
    set arrivals {}
    foreach register [all_registers -clock core_clk] {
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
    read_flow_constraints
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
    set_propagated_clock [all_clocks]
    return [lsort -real -index 0 $arrivals]
}

# Timing and skew as routed
# With the cuts' resistance, this extraction gave the first full pass's setup
# slack to within 0.1 ps of sign-off's (+13.5 ps at SS).
set setup_margin 3
set hold_margin 3
extract routed
set arrivals [core_clock_arrivals]
utl::report [format "ECO skew: core_clk %.1f to %.1f ps at SS, skew %.1f ps" \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
lassign [slacks "as routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_routed.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_routed.rpt

# Setup by threshold flavour
# The LVT and SLVT cells of one function share their footprint and their pin
# shapes, so swapping them leaves every wire as it is and needs no routing.
# OpenROAD's incremental detailed route, tried here first on two new cells,
# routed the whole block again over its wires and stood at 1.2 million markers
# after ten minutes, so repairs that add or resize cells are left to the earlier
# stages.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set swaps [dict create]
if {$setup < $setup_margin} {
    # A swap marks its nets for the global router, which crashes unless its
    # incremental mode is open, and in that mode the router drops the swapped
    # cell's wires. This session therefore only finds the swaps, and they are
    # made below on a fresh copy of the routed database.
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set old [dict get $before $name]
        set new [[$inst getMaster] getName]
        if {$old eq $new} continue
        if {[regsub {_ASAP7_75t_S?L$} $old ""] ne [regsub {_ASAP7_75t_S?L$} $new ""]} {
            utl::error FLW 105 "ECO changed $name from $old to $new, not only its flavour"
        }
        dict set swaps $name $new
    }
    utl::report "ECO: [dict size $swaps] cells swapped to another threshold flavour"
}
if {$hold < $hold_margin} {
    utl::warn FLW 106 [format "ECO: hold at %.1f ps is below the %d ps margin and stays, since its repair needs new cells" $hold $hold_margin]
}

# Routed copy
# A database read apart from the session has no router attached, so its swaps
# keep every wire.
set routed [odb::dbDatabase_create]
odb::read_db $routed $pnr_dir/5_route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master_name} $swaps {
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 108 "ECO could not swap $name to $master_name"
    }
}

# Wires
# A swap must leave every net's wiring in place.
set unrouted {}
foreach net [$routed_block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 107 "ECO left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}

# Timing after the ECO
# The wires are unchanged, so the extracted parasitics still hold.
slacks "after repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_repaired.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_repaired.rpt
odb::write_db $routed $pnr_dir/5_eco.odb
