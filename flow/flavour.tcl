# Flavour stage: threshold-voltage swaps on the routed layout, timed in func

source flow/setup.tcl
use_flavours {R L SL}
set flavour_dir $pnr_dir/flavour
set report_dir $pnr_dir/reports
file mkdir $flavour_dir $report_dir
file delete $pnr_dir/5_flavour_swapped.odb $pnr_dir/5_flavour.odb

read_corners {SS FF}
read_layout $pnr_dir/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The database is written at the end from a copy of this one, with the RVT
# library and without the extraction and the cut resistance below.
write_db $flavour_dir/5_route_rvt.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Free test controls
# The flow times scan_en and scan_mode free from the mean clock arrival, as
# the timing ECO stage does, so that the swaps keep the scan enable tree
# within the functional period. Held at 0 instead, the first run swapped that
# tree to RVT and the ECO stage then read -75.8 ps from scan_en to the ring's
# registers.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
set_input_delay {*}[at_mean_arrival core_clk] 0 $test_controls

# Routed wires
# A swap keeps every wire and pin shape, so one extraction serves the stage.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flavour_dir/routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flavour_dir/routed.spef
}

proc flavour_of {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

proc twin_name {master_name flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_$flavour twin
    return $twin
}

# Database name of a timing instance, empty for the top level
proc db_name {inst} {
    if {$inst eq "" || $inst eq "NULL"} {
        return ""
    }
    set db_inst [sta::sta_to_db_inst $inst]
    return [expr {$db_inst eq "NULL" ? "" : [$db_inst getName]}]
}

# Timing objects by database name
set sta_instances [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set sta_instances [[sta::sta_to_db_inst $inst] getName] $inst
}

proc worst_path_slack {delay corner} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc readings {label} {
    set setup [worst_path_slack max ss]
    set hold [worst_path_slack min ff]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    utl::report [format "Flavour %s: worst setup %.2f ps at SS, worst hold %.2f ps at FF, %d slew and %d capacitance violations" \
        $label $setup $hold $slew $capacitance]
    return [list $setup $hold $slew $capacitance]
}

# Leakage at SS, where it is highest
set leakage_scene [sta::find_scene ss]
if {$leakage_scene eq "NULL"} {
    utl::error FLW 155 "Flavour: no SS scene for the leakage"
}
proc leakage {name} {
    global sta_instances leakage_scene
    return [lindex [sta::instance_power [dict get $sta_instances $name] $leakage_scene] 2]
}

# Leakage of the whole block and of the candidates
proc leakage_sums {} {
    global sta_instances original
    set total 0.0
    set candidates 0.0
    foreach name [dict keys $sta_instances] {
        set cell [leakage $name]
        set total [expr {$total + $cell}]
        if {[dict exists $original $name]} {
            set candidates [expr {$candidates + $cell}]
        }
    }
    return [list $total $candidates]
}

# Worst setup slack of the paths through a cell, at its outputs and data inputs
proc worst_pin_slack {name} {
    global sta_instances
    set worst 1e30
    foreach pin [get_pins -of_objects [dict get $sta_instances $name]] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew on the nets that a cell drives, at the driver and every load
proc worst_net_slew {name} {
    global sta_instances
    set worst 0.0
    foreach pin [get_pins -of_objects [dict get $sta_instances $name] -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach load [get_pins -of_objects $net] {
                set slew [get_property $load slew_max]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
        }
    }
    return $worst
}

# Cell groups
# Spares, memories, taps and fill come first. The clock tree is every other
# cell with a pin on the timed clock network or on a net that the tree builder
# marked as a clock net, which takes in its buffers, its gates and its
# balancing loads.
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {(^|/)spare_} $name]} {
        set group spare
    } elseif {[$master isBlock]} {
        set group memory
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        set group physical
    } elseif {[string match ICG* $master_name]} {
        set group clock_tree
    } elseif {[$master isSequential] || [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master_name]} {
        set group register
    } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
        set group hold_buffer
    } else {
        set group logic
    }
    dict set groups $name $group
}

proc join_clock_tree {name} {
    global groups
    if {[dict get $groups $name] in {logic hold_buffer}} {
        dict set groups $name clock_tree
    }
}

set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
foreach net [lsort -unique $clock_nets] {
    foreach iterm [$net getITerms] {
        join_clock_tree [[$iterm getInst] getName]
    }
}

# Port paths
# Every cell from a data input to its first registers, and from the last
# registers to a data output, stays as it is, and so do those registers, since
# the SoC times the block against these arcs. scan_en and scan_mode are held
# by case analysis in both modes and reach every flop, so they start no port
# path.
set stops {register memory clock_tree spare physical}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {scan_en scan_mode}} {
        lappend data_inputs $name
    }
}

# A cell is followed once in each direction, since a cell between an input
# and an output port lies on both kinds of path.
proc mark_port_path {name} {
    global groups stops visited
    set group [dict get $groups $name]
    if {$group in {register port_register}} {
        dict set groups $name port_register
        return 0
    }
    if {$group in $stops || [dict exists $visited $name]} {
        return 0
    }
    dict set groups $name port_path
    dict set visited $name 1
    return 1
}

set visited [dict create]
set pending {}
foreach name $data_inputs {
    lappend pending [[$block findBTerm $name] getNet]
}
while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![mark_port_path [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set pending $next
}

set visited [dict create]
set pending {}
foreach port [all_outputs] {
    lappend pending [[$block findBTerm [get_full_name $port]] getNet]
}
while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![mark_port_path [$inst getName]]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
    }
    set pending $next
}

set group_counts [dict create]
dict for {name group} $groups {
    dict incr group_counts $group
}
utl::report "Flavour groups: [lsort -stride 2 -index 0 $group_counts]"

lassign [readings "before the stage"] base_setup base_hold base_slew base_capacitance

# Candidates
# Registers, hold buffers and other logic in L or SL whose R twin has a
# layout and a timing model.
set candidates {}
set original [dict create]
set band [dict create]
set region [dict create]
set saving [dict create]
foreach name [lsort [dict keys $groups]] {
    if {[dict get $groups $name] ni {register hold_buffer logic}} continue
    set master [[[$block findInst $name] getMaster] getName]
    if {[flavour_of $master] ni {L SL}} continue
    set twin [twin_name $master R]
    if {[$db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
        utl::warn FLW 151 "Flavour: no timed R twin of $master for $name"
        continue
    }
    lappend candidates $name
    dict set original $name $master
    lassign [flavour_region $name] cell_region cell_band
    dict set region $name $cell_region
    dict set band $name $cell_band
    dict set saving $name [leakage $name]
}
utl::report "Flavour: [llength $candidates] candidates"
lassign [leakage_sums] leakage_before candidate_leakage_before

# Every candidate takes its R twin
# Leakage is read once after all swaps, since a power query after each swap
# would propagate the activities again.
foreach name $candidates {
    [$block findInst $name] swapMaster [$db findMaster [twin_name [dict get $original $name] R]]
}
foreach name $candidates {
    dict set saving $name [expr {max([dict get $saving $name] - [leakage $name], 1e-15)}]
}
readings "all candidates in R"

proc is_swapped {name} {
    global block original
    return [expr {$name ne "" && [dict exists $original $name]
        && [[[$block findInst $name] getMaster] getName] ne [dict get $original $name]}]
}

proc swapped_cells {} {
    global original
    return [lmap name [dict keys $original] {
        if {![is_swapped $name]} continue
        set name
    }]
}

# An SLVT cell goes back to LVT first, and to SLVT only if its path still fails.
proc restore {name} {
    global block db original
    set inst [$block findInst $name]
    set first [dict get $original $name]
    if {[flavour_of $first] eq "SL" && [flavour_of [[$inst getMaster] getName]] eq "R"} {
        $inst swapMaster [$db findMaster [twin_name $first L]]
    } else {
        $inst swapMaster [$db findMaster $first]
    }
}

# Restore along the failing paths
# Each path that ends below the band of a swapped cell on it gives back its
# swapped cells, the most delay for the least leakage saved first, until
# about its deficit is recovered. An R cell at SS is about a quarter slower
# than its L twin, so a quarter of its delay in R counts as recovered. The
# deficit is taken against the widest band still swapped on the path, so a
# control cell given back lowers what the rest of the path must keep.
# A register in R adds 10 to 20 ps at SS to its clock-to-output delay or its
# setup time, which counts as 80 ps here. The path's points do not show the
# register's own arc, since the path starts at its output.
set register_cost 80.0
set widest_band [tcl::mathfunc::max {*}[lmap {region_name patterns region_band} $flavour_regions {set region_band}]]

# Swapped cells of a path with their cost, as {ratio name delay}
proc path_costs {path} {
    global saving register_cost
    set costs {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$pin instance]
        if {$previous ne "" && $inst eq [lindex $previous 0] && [get_property $pin direction] eq "output"} {
            set name [db_name $inst]
            if {[is_swapped $name] && [lsearch -exact -index 1 $costs $name] < 0} {
                set delay [expr {$arrival - [lindex $previous 1]}]
                lappend costs [list [expr {$delay / [dict get $saving $name]}] $name $delay]
            }
        }
        set previous [list $inst $arrival]
    }
    foreach end {startpoint endpoint} {
        set name [db_name [[get_property $path $end] instance]]
        if {[is_swapped $name] && [lsearch -exact -index 1 $costs $name] < 0} {
            lappend costs [list [expr {$register_cost / [dict get $saving $name]}] $name $register_cost]
        }
    }
    return [lsort -real -decreasing -index 0 $costs]
}

# Widest band among the cells of a cost list that are still swapped
proc needed_band {costs} {
    global band
    set needed 0.0
    foreach cost $costs {
        set name [lindex $cost 1]
        if {[is_swapped $name]} {
            set needed [expr {max($needed, [dict get $band $name])}]
        }
    }
    return $needed
}

for {set round 1} {$round <= 40} {incr round} {
    # Paths are read in full before any cell is given back.
    set failing {}
    foreach path [find_timing_paths -path_delay max -slack_max $widest_band \
            -group_path_count 1000000 -endpoint_path_count 5 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set costs [path_costs $path]
        if {[llength $costs] > 0 && $slack < [needed_band $costs]} {
            lappend failing [list $slack $costs]
        }
    }

    set restored [dict create]
    foreach found $failing {
        lassign $found slack costs
        set recovered 0.0
        foreach cost $costs {
            if {$slack + $recovered >= [needed_band $costs]} break
            lassign $cost ratio name delay
            if {![dict exists $restored $name]} {
                restore $name
                dict set restored $name 1
            }
            set recovered [expr {$recovered + 0.25 * $delay}]
        }
    }

    # Swapped cells on paths beyond the few taken per endpoint
    if {[dict size $restored] == 0} {
        foreach name [swapped_cells] {
            if {[worst_pin_slack $name] < [dict get $band $name]} {
                restore $name
                dict set restored $name 1
            }
        }
    }

    # Slew on the nets of swapped cells
    foreach name [swapped_cells] {
        if {![dict exists $restored $name] && [worst_net_slew $name] > $flavour_slew_limit} {
            restore $name
            dict set restored $name 1
        }
    }

    readings "round $round, [llength $failing] paths below a band, [dict size $restored] cells given back"
    if {[dict size $restored] == 0} break
}

# Hold at FF
# A register in R has a longer hold time (SDFHx1 at FF: 5.1 against 4.2 ps at
# one slew), and a cell in R loads its driver a little less, so a swap can
# take up to about a picosecond from a hold path that it does not slow. No
# endpoint may end below the worst hold in func at FF before the stage. A
# failing path gives back its capture register first, then the swapped cells
# that load its nets, then the registers on its launch clock net.
proc hold_give_backs {path} {
    set capture [db_name [[get_property $path endpoint] instance]]
    if {[is_swapped $capture]} {
        return [list $capture]
    }
    set on_path {}
    set loads {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend on_path [db_name [$pin instance]]
        if {[get_property $pin direction] ne "output"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            lappend loads [db_name [$load instance]]
        }
    }
    set names [lsort -unique [lmap name $loads {
        if {$name in $on_path || ![is_swapped $name]} continue
        set name
    }]]
    if {[llength $names] > 0} {
        return $names
    }
    set launch [[get_property $path startpoint] instance]
    if {[db_name $launch] eq ""} {
        return {}
    }
    set leaf_loads {}
    foreach clock_pin [get_pins -of_objects $launch -filter "is_clock == 1"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == input"] {
            lappend leaf_loads [db_name [$load instance]]
        }
    }
    return [lsort -unique [lmap name $leaf_loads {
        if {![is_swapped $name]} continue
        set name
    }]]
}

set hold_target $base_hold
for {set round 1} {$round <= 20} {incr round} {
    set restored [dict create]
    set hold_left 0
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $hold_target \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path slack] >= $hold_target} continue
        set names [hold_give_backs $path]
        if {[llength $names] == 0} {
            incr hold_left
        }
        foreach name $names {
            if {![dict exists $restored $name]} {
                restore $name
                dict set restored $name 1
            }
        }
    }
    readings [format "hold round %d, %d cells given back against %.2f ps, %d paths with none to give" \
        $round [dict size $restored] $hold_target $hold_left]
    if {[dict size $restored] == 0} break
}

# Hold at FF in shift mode
# The rounds above time func with the test controls free, and a shift path
# there has func's budgets, not shift's. In run signoff-14 the readings after
# the stage then found shift hold at FF 0.03 ps below its value before (8.04
# against 8.07 ps), which the stage must not allow. So the shift constraints
# are read as the readings read them, after func's, and every path at FF
# below shift's worst hold before the stage gives back cells by the same
# rule. A give-back makes a cell faster, which can take hold from a func path,
# so func's rounds run again, until neither mode gives anything back.
proc hold_rounds {target label} {
    set count 0
    for {set round 1} {$round <= 20} {incr round} {
        set restored [dict create]
        set hold_left 0
        foreach path [find_timing_paths -path_delay min -corner ff -slack_max $target \
                -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_property $path slack] >= $target} continue
            set names [hold_give_backs $path]
            if {[llength $names] == 0} {
                incr hold_left
            }
            foreach name $names {
                if {![dict exists $restored $name]} {
                    restore $name
                    dict set restored $name 1
                }
            }
        }
        readings [format "%s hold round %d, %d cells given back against %.2f ps, %d paths with none to give" \
            $label $round [dict size $restored] $target $hold_left]
        incr count [dict size $restored]
        if {[dict size $restored] == 0} break
    }
    return $count
}

proc func_constraints {} {
    global test_controls
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis $test_controls
    set_input_delay {*}[at_mean_arrival core_clk] 0 $test_controls
}

set before_readings $report_dir/flavour_readings_before.txt
if {![file exists $before_readings]} {
    utl::error FLW 154 "Flavour: no $before_readings"
}
set channel [open $before_readings]
set base_shift_hold ""
foreach line [split [read $channel] \n] {
    regexp {^shift FF setup \S+ hold (\S+) } $line -> base_shift_hold
}
close $channel
if {$base_shift_hold eq ""} {
    utl::error FLW 155 "Flavour: no shift FF reading in $before_readings"
}
for {set pass 1} {$pass <= 4} {incr pass} {
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
    set shift_given [hold_rounds $base_shift_hold "shift pass $pass,"]
    func_constraints
    if {$shift_given == 0} break
    if {[hold_rounds $hold_target "func pass $pass,"] == 0} break
}

# Judgement of every swapped cell
set swapped [swapped_cells]
set failures 0
set worst [dict create]
foreach name $swapped {
    set slack [worst_pin_slack $name]
    set slew [worst_net_slew $name]
    set cell_region [dict get $region $name]
    if {![dict exists $worst $cell_region] || $slack < [lindex [dict get $worst $cell_region] 0]} {
        dict set worst $cell_region [list $slack $name]
    }
    if {$slack < [dict get $band $name] || $slew > $flavour_slew_limit} {
        utl::warn FLW 152 [format "Flavour: %s keeps %.1f ps of setup against its band of %s ps, and %.1f ps of slew" \
            $name $slack [dict get $band $name] $slew]
        incr failures
    }
}
lassign [readings "after the stage"] setup hold slew capacitance
lassign [leakage_sums] leakage_after candidate_leakage_after

# Reports
set record [open $report_dir/flavour_swaps.txt w]
puts $record "# instance region band_ps master_before master_after"
foreach name [lsort $swapped] {
    puts $record "$name [dict get $region $name] [dict get $band $name] [dict get $original $name]\
        [[[$block findInst $name] getMaster] getName]"
}
close $record

set directions [dict create L>R 0 SL>R 0 SL>L 0]
foreach name $swapped {
    dict incr directions "[flavour_of [dict get $original $name]]>[flavour_of [[[$block findInst $name] getMaster] getName]]"
}
set by_flavour [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [dict get $groups $name]
    if {$group in {memory physical}} continue
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {[dict exists $original $name]} {
        dict incr by_flavour [list $group before [flavour_of [dict get $original $name]]]
    } else {
        dict incr by_flavour [list $group before $flavour]
    }
    dict incr by_flavour [list $group after $flavour]
}

set lines {}
lappend lines "Flavour stage on $pnr_dir/5_route.odb, func at SS and FF"
lappend lines ""
lappend lines "Swaps: [llength $swapped] of [llength $candidates] candidates"
foreach direction {L>R SL>R SL>L} {
    lappend lines [format "  %-5s %6d" [string map {> " to "} $direction] [dict get $directions $direction]]
}
lappend lines ""
lappend lines [format "%-14s %26s   %26s" "Cells" "before: R       L      SL" "after: R       L      SL"]
foreach group {register hold_buffer logic port_register port_path clock_tree spare} {
    set row [format "%-14s" $group]
    foreach when {before after} {
        append row "   "
        foreach flavour {R L SL} {
            set key [list $group $when $flavour]
            append row [format " %7d" [expr {[dict exists $by_flavour $key] ? [dict get $by_flavour $key] : 0}]]
        }
    }
    lappend lines $row
}
lappend lines ""
lappend lines "Worst path through a swapped cell, setup at SS in func"
foreach {region_name patterns region_band} $flavour_regions {
    if {[dict exists $worst $region_name]} {
        lassign [dict get $worst $region_name] slack name
        lappend lines [format "  %-8s %7.1f ps, band %s ps, through %s" $region_name $slack $region_band $name]
    } else {
        lappend lines [format "  %-8s no swapped cell, band %s ps" $region_name $region_band]
    }
}
lappend lines ""
lappend lines [format "Setup at SS: %.2f ps before, %.2f ps after" $base_setup $setup]
lappend lines [format "Hold at FF: %.2f ps before, %.2f ps after" $base_hold $hold]
lappend lines "Slew and capacitance violations: $base_slew and $base_capacitance before, $slew and $capacitance after"
foreach {label before after} [list "the block" $leakage_before $leakage_after \
        "the candidates" $candidate_leakage_before $candidate_leakage_after] {
    lappend lines [format "Leakage at SS of %s: %.1f uW before, %.1f uW after (%+.1f%%)" $label \
        [expr {$before * 1e6}] [expr {$after * 1e6}] [expr {100.0 * ($after - $before) / max($before, 1e-18)}]]
}
set summary [open $report_dir/flavour_summary.txt w]
foreach line $lines {
    puts $summary $line
    utl::report $line
}
close $summary

if {$failures > 0 || $hold < $hold_target || $slew > $base_slew || $capacitance > $base_capacitance} {
    utl::error FLW 153 "Flavour: $failures swapped cells outside their band or the slew limit, hold at FF\
        below its value before the stage, or more slew or capacitance violations than before"
}

# Swapped database
# Masters change on the clean copy alone, so no placement, wire or extraction
# of this session reaches it.
set copy [odb::dbDatabase_create]
odb::read_db $copy $flavour_dir/5_route_rvt.odb
set copy_block [[$copy getChip] getBlock]
foreach name $swapped {
    set master_name [[[$block findInst $name] getMaster] getName]
    if {![[$copy_block findInst $name] swapMaster [$copy findMaster $master_name]]} {
        utl::error FLW 154 "Flavour: could not swap $name to $master_name in the copy"
    }
}
odb::write_db $copy $pnr_dir/5_flavour_swapped.odb
file delete $flavour_dir/5_route_rvt.odb
utl::report "Flavour: $pnr_dir/5_flavour_swapped.odb written, to be judged by flow/flavour_readings.tcl"
