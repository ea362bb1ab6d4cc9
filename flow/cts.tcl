# Clock tree stage: trees, memory clocks, then setup and hold repair at SS and FF

source flow/setup.tcl
source flow/mirror.tcl
read_views
read_corners {SS FF}
read_db $pnr_dir/3_scan.odb
read_flow_constraints
set_wire_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Memory clock pins
# The tree builder would give the memories a tree of their own, which clocks them
# well ahead of the flops. We take their pins off before the tree is built and
# put them back after, so each memory hangs on its wrapper's clock gate, which is
# a sink of the register tree.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend memory_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
utl::report "Clock tree: [expr {[llength $memory_clocks] / 2}] memory clock pins held back"

# Tree
# Both clocks get a tree of SLVT BUFx12 from their pins, which cuts the insertion
# delay by about a tenth for a few hundred cells. The wires are estimated as M5,
# where the tree is routed.
# The builder would also hang dummy-load inverters on its leaves to even out
# their loads: 715 of them in run signoff-12, which drove nothing and drew
# 0.245 mW of the workload's power, with their pins loading the leaves on top.
# Without them, on signoff-12's scan database, the tree's own power fell by
# 0.58 mW with every clock toggling, the core clock's skew went from 58.5 to
# 52.0 ps at the same latest arrival, and hold repair added 2,863 buffers in
# place of 2,944 (placement estimates at SS).
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Memory clock pins back on their gates
# Each memory's clock gate is then moved onto the ungated net of the core clock's
# tree whose arrival, plus the gate's own delay to the memory, best meets the
# median arrival at the flops, near the gate. A tap that leaves the memory late
# counts twice what an early one does, since the insertion target bounds the
# latest clock pin: in run signoff-17 the memories' gates took the nearest tap
# and u_csi_bank0's clock pin came at 354.0 ps, over the 350 ps target. The
# buffers that the tree builder had put in front of the gate are removed.
foreach {iterm net} $memory_clocks {
    $iterm connect $net
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balancing pads that bring a branch past the unpadded ones (flow/clock_pads.tcl)
source flow/clock_domain.tcl
source flow/clock_pads.tcl
trim_clock_pads core_clk
trim_clock_pads ring_clk
estimate_parasitics -placement

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set flop_arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == CLK"] {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_arrivals [lsort -real $flop_arrivals]
set target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
utl::report [format "Clock tree: flops clocked from %.1f to %.1f ps, median %.1f ps" \
    [lindex $flop_arrivals 0] [lindex $flop_arrivals end] $target]

set taps {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx12* [[[$driver getInst] getMaster] getName]]} continue
    if {[ungated $net]} {
        set buffer [$driver getInst]
        lappend taps [list $net {*}[$buffer getLocation] [arrival [$buffer getName]/Y]]
    }
}

proc remove_dangling {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return
        }
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

set gates {}
foreach {iterm net} $memory_clocks {
    set gate [[$net getFirstOutput] getInst]
    if {$gate in $gates} continue
    lappend gates $gate
    set gate_delay [expr {[arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        - [arrival [$gate getName]/CLK]}]
    set wanted [expr {$target - $gate_delay}]
    lassign [$gate getLocation] x y
    set best ""
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y tap_arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set error [expr {$tap_arrival + 0.2 * $distance - $wanted}]
        set cost [expr {($error > 0 ? 2.0 * $error : -$error) + 0.5 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap_net
            set best_cost $cost
            set best_distance $distance
        }
    }
    set gate_clock [$gate findITerm CLK]
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $best
    remove_dangling $old_net
    utl::report [format "Clock tree: [$gate getName] (%.1f ps to its memory) on [$best getName], %.1f um away" \
        $gate_delay $best_distance]
}
estimate_parasitics -placement
foreach {iterm net} $memory_clocks {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    utl::report [format "Clock tree: %s at %.1f ps" $pin [arrival $pin]]
}

# Clock leaves with a long wire get a buffer per half (flow/clock_leaves.tcl).
source flow/clock_leaves.tcl
split_clock_leaves 45 BUFx12_ASAP7_75t_SL

# Late clock gates
# A gate with many registers gets a subtree of its own under a leaf of the
# tree, and its registers come late. In release 1.0, fusion's sample gate
# clocked its registers at up to 321 ps, against 271 ps at the product
# registers that they feed, which set the block's worst setup path. Each gate
# whose registers arrive more than 10 ps after the median, on average, is
# moved up to the ungated tap that brings that mean back to the median. With
# 20 ps, run signoff-17 left gated branches up to 18 ps late at the median on
# average, which its extracted tree read as a further 5 to 10 ps, since the
# placement estimate is less pessimistic on a gate's short subtree than on
# the register tree.
proc gate_registers {net depth} {
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {$depth < 8 && [regexp {^(BUF|INV)} [$master getName]]} {
            lappend pins {*}[gate_registers [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $pins
}

set taps {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx12* [[[$driver getInst] getMaster] getName]]} continue
    if {[ungated $net]} {
        set buffer [$driver getInst]
        lappend taps [list $net {*}[$buffer getLocation] [arrival [$buffer getName]/Y]]
    }
}
set late_margin 10.0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_net [[$gate findITerm CLK] getNet]
    if {$gate_net eq "NULL" || [clock_port $gate_net] ne "core_clk"} continue
    set pins [gate_registers [[$gate findITerm GCLK] getNet] 0]
    if {[llength $pins] == 0} continue
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    set late [expr {$sum / [llength $pins] - $target}]
    if {$late <= $late_margin} continue
    set wanted [expr {[arrival [$gate getName]/CLK] - $late}]
    lassign [$gate getLocation] x y
    set best ""
    foreach tap $taps {
        lassign $tap tap_net tap_x tap_y tap_arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs($tap_arrival + 0.2 * $distance - $wanted) + 0.5 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $tap_net
            set best_cost $cost
            set best_distance $distance
            set best_arrival $tap_arrival
        }
    }
    if {$best_arrival >= [arrival [$gate getName]/CLK]} continue
    set gate_clock [$gate findITerm CLK]
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $best
    remove_dangling $old_net
    utl::report [format "Clock tree: late gate [$gate getName] (%d registers %.1f ps after the median) on [$best getName] at %.1f ps, %.1f um away" \
        [llength $pins] $late $best_arrival $best_distance]
}
estimate_parasitics -placement

# Scan chains in the order of the built tree (flow/scan_order.tcl)
source flow/scan_order.tcl
estimate_parasitics -placement
restitch_scan_chains {core_clk 7 ring_clk 1} 6

# Timing with the built tree
# Port budgets count from the mean clock arrival, which the constraints read from
# the tree once it is built. The free test controls count from it too, or hold
# repair would pad every scan enable by the tree's insertion delay.
set ::clock_tree_built 1
read_flow_constraints
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_min_period
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Hold keeps 10 ps in hand for the difference between placement estimates and
# extracted wires.
set start [clock seconds]
repair_timing -setup -setup_margin 5 -repair_tns 100
utl::report "Setup repair: [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement
set start [clock seconds]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
utl::report "Hold repair: [expr {[clock seconds] - $start}] s"
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $pnr_dir/4_cts.odb
