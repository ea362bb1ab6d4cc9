# ECO stage: setup and hold repair on the routed layout, with extracted wires

source flow/setup.tcl
use_flavours {R L SL}
read_corners {SS FF}
read_layout $pnr_dir/5_flavour.odb
set ::clock_tree_built 1
read_flow_constraints 0
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
set_wire_parasitics
set_flow_dont_use

# Spares are kept for metal-only fixes, so the spare flops, which
# set_flow_dont_use leaves free for the buffering of their nets, are not
# touched here either. This stage buffers only in front of hold endpoints, and
# it skips those of the spares.
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} {
    set_dont_touch $spares
}

# Repair keeps to L and SL, as before the flavour stage. A new or resized cell
# in R would be slower where repair needs speed, and the flavour stage alone
# judges which cells can afford R. Only the hold swaps below, which want a
# slower cell, take R, and only where setup has a wide spare.
set_dont_use *_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $pnr_dir/eco
source flow/eco_timing.tcl

# Timing and skew as routed
# With the cuts' resistance, this extraction gave the first full pass's setup
# slack to within 0.1 ps of sign-off's (+13.5 ps at SS).
# The margins are revision B's goals plus that step of about 1 ps: +20 ps of
# setup in func at SS, the margin that a metal-only fix can spend, and hold
# no lower than release 1.1's +2.15 ps (specification, "Revision B", Goals).
# With 1 ps each, run signoff-14 would have gone on as routed at +14.9 ps of
# setup and +0.6 ps of hold at FF.
set setup_margin 21
set hold_margin 3.15
file delete $pnr_dir/eco/readings.txt $pnr_dir/5_eco_edit.odb
extract routed
set arrivals [core_clock_arrivals]
utl::report [format "ECO skew: core_clk %.1f to %.1f ps at SS, skew %.1f ps" \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
mode_readings "as routed"
lassign [slacks "as routed"] setup hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/setup_routed.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $pnr_dir/eco/hold_routed.rpt

# Slew and port-register skew by flavour swaps
# Global-route repair meets the Liberty slew limit with estimated wires, and
# the extracted far end of a long net can read over it (signoff-6: 333.5 ps at
# u_fused0/_1499_/A1 behind an INVx4 with 64 loads). Port registers must sit
# within 5% of the period of the mean clock arrival, and a leaf of them can lie
# just outside (signoff-6: csi_sample[3] 45.1 ps early). A flavour swap keeps
# footprint, pins and wires, so both are mended without routing: a driver over
# the slew limit goes to SLVT, and the leaf buffer of an early port register
# to LVT, which is about 4 ps slower. A cell that the flavour stage swapped
# keeps its flavour: the stage held its nets to 300 ps, so a slew miss there
# means that the two readings disagree, and it is left for sign-off to show.
set stage_swaps [dict create]
set channel [open $pnr_dir/reports/flavour_swaps.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) \S+ \S+ \S+_ASAP7_75t_\S+ \S+_ASAP7_75t_\S+$} $line -> name]} {
        dict set stage_swaps $name 1
    } elseif {$line ne "" && ![string match #* $line]} {
        utl::error FLW 123 "ECO: unread line in the flavour stage's swaps: $line"
    }
}
close $channel
if {[dict size $stage_swaps] == 0} {
    utl::error FLW 124 "ECO: the flavour stage's record names no swapped cell"
}

proc flavour_twin {master_name from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_${to}" twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

set slew_margin 1
set swaps [dict create]
set_max_transition [expr {320 - $slew_margin}] [current_design]
report_check_types -max_slew -violators -corner ss > $pnr_dir/eco/slew_routed.rpt
set channel [open $pnr_dir/eco/slew_routed.rpt]
set slew_report [read $channel]
close $channel
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
        utl::warn FLW 115 "ECO: slew $slew ps at $pin_name is left, since a port drives it"
        continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[dict exists $stage_swaps [$inst getName]]} {
        utl::warn FLW 125 "ECO: slew $slew ps at $pin_name is left, since the flavour stage swapped [$inst getName]"
        continue
    }
    set twin [flavour_twin [[$inst getMaster] getName] L SL]
    if {$twin eq ""} {
        if {![dict exists $swaps [$inst getName]]} {
            utl::warn FLW 116 "ECO: slew $slew ps at $pin_name is left, since [$inst getName] has no faster flavour"
        }
        continue
    }
    dict set swaps [$inst getName] $twin
}
set slew_swaps [dict size $swaps]

# Clock insertion by flavour swaps of clock gates
# The tree's buffers are all SLVT, but its clock gates keep the flavour that
# synthesis gave them (ICGx2 in LVT). Routed, the tree of run signoff-18
# clocked fusion's registers at up to 350.1 ps at SS (609 clock pins after
# 340 ps, 512 of them behind the sixteen sample gates g_stage[*]), where the
# specification allows 350 ps. Each core_clk gate that clocks a register or a
# memory later than the target less a margin goes to SLVT, which keeps
# footprint, pins and wires and takes a few picoseconds off every pin behind
# it. The margin covers the difference between this extraction and the final
# one after fill.
set insertion_target 350
set insertion_margin 10
proc clock_gate_above {pin_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master_name]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set arrivals [core_clock_arrivals]
set late_pins 0
set late_gates [dict create]
foreach arrival $arrivals {
    lassign $arrival time pin_name
    if {$time <= $insertion_target - $insertion_margin} continue
    incr late_pins
    set gate [clock_gate_above $pin_name]
    if {$gate ne ""} {
        dict incr late_gates [$gate getName]
    }
}
set gate_swaps 0
dict for {name count} $late_gates {
    set inst [$block findInst $name]
    set twin [flavour_twin [[$inst getMaster] getName] L SL]
    if {$twin eq ""} {
        utl::warn FLW 128 "ECO: clock gate $name ($count late pins) has no faster flavour"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    dict set swaps $name $twin
    incr gate_swaps
}
if {$gate_swaps > 0} {
    foreach corner {ss ff} {
        read_spef -corner $corner $pnr_dir/eco/routed.spef
    }
}
set after [core_clock_arrivals]
utl::report [format "ECO insertion: %d core_clk pins after %.0f ps, behind %d clock gates; %d gates to SLVT; core_clk now %.1f to %.1f ps at SS" \
    $late_pins [expr {$insertion_target - $insertion_margin}] [dict size $late_gates] $gate_swaps \
    [lindex $after 0 0] [lindex $after end 0]]

set port_skew_limit [expr {0.05 * 889}]
set port_skew_margin 4
set registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set arrivals [core_clock_arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + [lindex $arrival 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
foreach arrival $arrivals {
    lassign $arrival time pin_name
    set register [file dirname $pin_name]
    if {![dict exists $registers $register] || $mean - $time < $port_skew_limit - $port_skew_margin} continue
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [$driver instance]]
    set twin [flavour_twin [[$inst getMaster] getName] SL L]
    if {$twin eq "" || [dict exists $stage_swaps [$inst getName]]} {
        utl::warn FLW 117 [format "ECO: port register %s at %.1f ps, %.1f ps before the mean, is left" $register $time [expr {$mean - $time}]]
        continue
    }
    utl::report [format "ECO: port register %s at %.1f ps, %.1f ps before the mean %.1f ps" $register $time [expr {$mean - $time}] $mean]
    dict set swaps [$inst getName] $twin
}
dict for {name twin} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $twin]
}
utl::report "ECO: [dict size $swaps] flavour swaps, $slew_swaps of them for slew and $gate_swaps for insertion"
if {[dict size $swaps] > 0} {
    foreach corner {ss ff} {
        read_spef -corner $corner $pnr_dir/eco/routed.spef
    }
    mode_readings "after flavour swaps"
    lassign [slacks "after flavour swaps"] setup hold
}

# Repair
# Without a miss the routed database goes on with only its flavour swaps, which
# need no routing. Each margin holds 1 ps for the flow's reading against
# sign-off's, which differed by up to 1 ps.
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    if {[dict size $swaps] == 0} {
        utl::report "ECO: no repair needed, the routed database goes on unchanged"
        file copy -force $pnr_dir/5_flavour.odb $pnr_dir/5_eco.odb
        # The copy keeps the routed database's date, which make would take as stale.
        file mtime $pnr_dir/5_eco.odb [clock seconds]
        exit
    }
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $pnr_dir/5_flavour.odb
    set copy [[$routed getChip] getBlock]
    dict for {name twin} $swaps {
        if {![[$copy findInst $name] swapMaster [$routed findMaster $twin]]} {
            utl::error FLW 118 "ECO could not swap $name to $twin in the copy"
        }
    }
    odb::write_db $routed $pnr_dir/5_eco.odb
    utl::report "ECO: no further repair needed, the routed database goes on with [dict size $swaps] flavour swaps"
    exit
}

# Cells and connections before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Setup by flavour, size and pin swaps
# Every change reports a dirty net to the global router, which crashes unless
# its incremental mode is open. The mode is never closed: closing it routed
# every net again and gave each new guides, and the detailed router then took
# up the whole block (770,000 markers at 30%).
#
# Flavour swaps come first, alone: they keep footprint, pins and wires, so
# the routed database needs no new route for them. Sizes and pin swaps follow
# only for what they leave. In run signoff-17 one size-up among 113 changes
# moved a cell by 0.1 um, and its two nets sent the route session over the
# whole layout (917 violations after its first pass, 22 minutes, 26 GB).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
        -sequence vt_swap
    lassign [slacks "after flavour repair"] setup hold
}
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

# Hold by flavour swaps first
# The cell that drives a failing endpoint goes one flavour slower (SLVT to
# LVT, LVT to RVT), which keeps footprint, pins and wires, so no net needs a
# new route. A cell goes only where every path through it keeps the setup
# spare below. In run signoff-18 one hold buffer (2.5 ps at FF against the
# margin) sent the route session over the whole layout, where 915 spacing
# markers on M1 to M3 stayed through two passes of 15 minutes each. Buffers
# follow only for what the swaps leave.
set hold_cell BUFx2_ASAP7_75t_L
set setup_spare 40
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set round_swaps 0
    set ends 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
        incr ends
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master_name [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || [string match ICG* $master_name] || [regexp {(^|/)spare_} [$inst getName]]} continue
        set setup [get_property $driver slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $setup_spare} continue
        set twin [flavour_twin $master_name SL L]
        if {$twin eq ""} {
            set twin [flavour_twin $master_name L R]
        }
        if {$twin eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $twin]
        utl::report [format "ECO hold: %s to %s for %s (%.1f ps)" [$inst getName] $twin \
            [get_full_name $pin] [get_property $path slack]]
        incr round_swaps
    }
    if {$round_swaps == 0} break
    incr hold_swaps $round_swaps
    foreach corner {ss ff} {
        read_spef -corner $corner $pnr_dir/eco/routed.spef
    }
    utl::report [format "ECO hold flavour round %d: %d endpoints below %.2f ps, %d swaps so far, worst hold now %.1f ps" \
        $round $ends $hold_margin $hold_swaps [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Hold by delay buffers in front of each failing endpoint
# repair_timing -hold estimates every net again from placement, which reads
# the extracted misses as met, so it adds nothing. Each round here puts one
# buffer in front of every endpoint below the hold goal itself (+2.15 ps,
# the margin less its 1 ps) whose setup slack can spare it, and reads the
# extracted wires again for the nets that stayed. A buffer needs a route
# session that walks the whole layout (flow/eco_route.tcl, README open
# items), so an endpoint between the goal and the margin that no flavour swap
# could mend is left for sign-off to judge against the goal. In run
# signoff-18 that was one endpoint at +2.5 ps at FF, the SI pin of
# g_stage[1].even_sample[3] behind three RVT hold buffers from a spare flop.
set hold_goal [expr {$hold_margin - 1}]
set inserted 0
set load_sites [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_goal] {
        lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    if {[llength $ends] == 0} break
    foreach end $ends {
        lassign $end pin slack
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            utl::warn FLW 110 [format "ECO: hold at %.1f ps on port %s is left, since it has no cell pin" $slack $name]
            continue
        }
        # A buffer in front of a dont_touch pin fails (RSZ-3017).
        if {[string match spare_* [get_full_name [$pin instance]]]} {
            utl::warn FLW 126 [format "ECO: hold at %.1f ps on spare pin %s is left, since spares are not touched" $slack $name]
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_spare} {
            utl::warn FLW 111 [format "ECO: hold at %.1f ps on %s is left, since its setup slack is %.1f ps" $slack $name $setup]
            continue
        }
        set load_inst [sta::sta_to_db_inst [$pin instance]]
        lassign [[$load_inst findITerm [get_property $pin lib_pin_name]] getAvgXY] ok x y
        insert_buffer -buffer_cell $hold_cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins $name \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        dict set load_sites eco_hold_$inserted [list $x $y]
        incr inserted
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $pnr_dir/eco/routed.spef
    }
    utl::report [format "ECO hold round %d: %d endpoints below %.2f ps, %d buffers so far, worst hold now %.1f ps" \
        $round [llength $ends] $hold_goal $inserted [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Legalization of new and resized cells only
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        if {[[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth]
            && [regsub {_ASAP7_75t_(R|L|SL)$} [lindex [dict get $before $name] 0] ""] eq [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""]} {
            # A flavour swap keeps footprint, pins and wires.
            lappend kept $inst
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        lappend kept $inst
        $inst setPlacementStatus LOCKED
    }
}
utl::report "ECO: [llength $changed] cells new or resized"
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}

# A cell that the repair did not touch must stay where it was.
set moved {}
foreach inst $kept {
    lassign [dict get $before [$inst getName]] master x y
    if {[$inst getLocation] ne [list $x $y]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 109 "ECO moved [llength $moved] cells that it did not change: [lrange $moved 0 9]"
}

# Nets to route again
# Every net whose pins changed, and every net on a new or resized cell, loses
# its wires. It keeps its guides and gains one on M1 to M3 over the box of its
# pins. Guides over the new pins alone left a net's guides apart (DRT-0218).
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Edits on a copy of the routed database
# The session's own database is not written: once extracted and seen by the
# global router's incremental mode, a database written from it made the
# detailed router take up the whole block again (770,000 markers at 30%). The
# copy is read apart from the session, so no tool is attached to it, and it
# takes only the cells, connections, wires and guides below.
set routed [odb::dbDatabase_create]
odb::read_db $routed $pnr_dir/5_flavour.odb
set copy [[$routed getChip] getBlock]
set tech [$routed getTech]
set gcell [expr {[lindex [[$copy getGCellGrid] getGridX] 1] - [lindex [[$copy getGCellGrid] getGridX] 0]}]

foreach inst $changed {
    set name [$inst getName]
    set master [$routed findMaster [[$inst getMaster] getName]]
    set copy_inst [$copy findInst $name]
    if {$copy_inst eq "NULL"} {
        set copy_inst [odb::dbInst_create $copy $master $name]
    } elseif {![$copy_inst swapMaster $master]} {
        utl::error FLW 113 "ECO could not resize $name to [$master getName] in the copy"
    }
    $copy_inst setOrient [$inst getOrient]
    $copy_inst setLocation {*}[$inst getLocation]
    $copy_inst setPlacementStatus PLACED
}
foreach inst $kept {
    set master_name [[$inst getMaster] getName]
    set copy_inst [$copy findInst [$inst getName]]
    if {[[$copy_inst getMaster] getName] ne $master_name && ![$copy_inst swapMaster [$routed findMaster $master_name]]} {
        utl::error FLW 108 "ECO could not swap [$inst getName] to $master_name in the copy"
    }
}

# Connections of every touched net as the session has them
dict for {name net} $touched {
    set copy_net [$copy findNet $name]
    if {$copy_net eq "NULL"} {
        set copy_net [odb::dbNet_create $copy $name]
        $copy_net setSigType [$net getSigType]
    }
    foreach iterm [$net getITerms] {
        set copy_term [[$copy findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        if {[$copy_term getNet] ne $copy_net} {
            if {[$copy_term getNet] ne "NULL"} {
                $copy_term disconnect
            }
            $copy_term connect $copy_net
        }
    }
}
dict for {name net} $touched {
    set copy_net [$copy findNet $name]
    if {[net_pins $copy_net] ne [net_pins $net]} {
        utl::error FLW 114 "ECO copy of $name has pins [net_pins $copy_net], the session [net_pins $net]"
    }
}

# Wires and guides of the touched nets
proc add_guides {net x0 y0 x1 y1} {
    global tech gcell copy
    set die [$copy getDieArea]
    set box [odb::Rect]
    $box init [expr {max([$die xMin], (min($x0, $x1) / $gcell - 1) * $gcell)}] \
        [expr {max([$die yMin], (min($y0, $y1) / $gcell - 1) * $gcell)}] \
        [expr {min([$die xMax], (max($x0, $x1) / $gcell + 2) * $gcell)}] \
        [expr {min([$die yMax], (max($y0, $y1) / $gcell + 2) * $gcell)}]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
    }
}

dict for {name net} $touched {
    set copy_net [$copy findNet $name]
    if {[$copy_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$copy_net getWire]
    }
    set box [$copy_net getTermBBox]
    add_guides $copy_net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
utl::report "ECO: [dict size $touched] nets to route again"

# With no net to route again, the copy goes on as it is, and only its flavour
# swaps differ from the routed database. A miss that the repair could not
# mend is left for sign-off to show.
if {[dict size $touched] == 0} {
    odb::write_db $routed $pnr_dir/5_eco.odb
    utl::warn FLW 127 [format "ECO: no net to route again, the routed database goes on with its flavour swaps, setup %.1f ps and hold %.1f ps after them" \
        $setup $hold]
    exit
}

# Routing of the touched nets follows in a session of its own
# (flow/eco_route.tcl).
odb::write_db $routed $pnr_dir/5_eco_edit.odb
