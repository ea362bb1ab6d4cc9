# ECO stage: skew trim, setup and hold repair on the routed layout with extracted wires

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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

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

# Skew trim
# Where the core clock's skew exceeds the target, each leaf net that clocks a
# pin earlier than the latest arrival less the target gets a BUFx12 between its
# driver and its wire. The leaf keeps its routed wire and its extracted
# parasitics, so the timing that repair sees afterwards stays close to the
# truth, and only the leaf and the short net to the new buffer are routed again.
proc trim_skew {target buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set added {}
    for {set round 1} {$round <= 2} {incr round} {
        set arrivals [core_clock_arrivals]
        set earliest [lindex $arrivals 0 0]
        set latest [lindex $arrivals end 0]
        utl::report [format "ECO skew round %d: core_clk %.1f to %.1f ps at SS, skew %.1f ps" \
            $round $earliest $latest [expr {$latest - $earliest}]]
        if {$latest - $earliest <= $target} break
        set floor [expr {$latest - $target}]
        set leaves [dict create]
        foreach entry $arrivals {
            lassign $entry arrival pin_name
            if {$arrival >= $floor} break
            set pin [get_pins $pin_name]
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            dict set leaves [$net getName] $net
        }
        dict for {name net} $leaves {
            set driver [$net getFirstOutput]
            set source [$driver getInst]
            set index [llength $added]
            set buffer [odb::dbInst_create $block $master skew_trim_$index]
            lassign [$source getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed [odb::dbNet_create $block clknet_skew_trim_$index]
            $feed setSigType CLOCK
            $driver disconnect
            $driver connect $feed
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            lappend added $buffer
            utl::report "ECO skew: skew_trim_$index ahead of $name, driven by [$source getName]"
        }
    }
    global_connect
    return $added
}

# Timing and skew as routed
# With the cuts' resistance, this extraction gave the first full pass's setup
# slack to within 0.1 ps of sign-off's (+13.5 ps at SS). The margins cover
# the rest of the difference, and the skew target leaves 4 ps of the 80 ps
# limit for the wires that the trimmed leaves get anew.
set setup_margin 3
set hold_margin 3
set skew_target 76
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
extract routed
set trimmed [trim_skew $skew_target BUFx12_ASAP7_75t_SL]
lassign [slacks "as routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_routed.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_routed.rpt
if {[llength $trimmed] == 0 && $setup >= $setup_margin && $hold >= $hold_margin} {
    utl::report "ECO: nothing to repair, the routed layout goes on unchanged"
    write_db $pnr_dir/5_eco.odb
    exit
}

# Repair
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs, and only the nets on changed cells lose their wires.
global_route -start_incremental
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/5_eco_drc.rpt -verbose 1
utl::report "ECO detailed route: [expr {[clock seconds] - $start}] s"

# Timing and skew after the ECO
extract repaired
set arrivals [core_clock_arrivals]
utl::report [format "ECO skew after repair: core_clk %.1f to %.1f ps at SS" \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
slacks "after repair"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_repaired.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_repaired.rpt
write_db $pnr_dir/5_eco.odb
