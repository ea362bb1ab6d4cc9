# ECO 2 threshold-voltage swaps on release 1.1's routed layout, timed at SS

source flow/setup.tcl
source eco/eco2_cells.tcl
set start_odb $::env(ECO2_START)
set start_spef $::env(ECO2_SPEF)
set swap_groups $::env(ECO2_GROUPS)
set setup_guard $::env(ECO2_SETUP_GUARD_PS)
set slew_limit $::env(ECO2_SLEW_LIMIT_PS)
set record_dir $pnr_dir/eco2
file mkdir $record_dir

read_eco2_layout $start_odb
read_corner SS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $start_spef
suppress_message STA 1010
set db [ord::get_db]
set block [ord::get_db_block]

proc readings {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    utl::report [format "ECO 2 %s: worst setup %.1f ps, worst hold %.1f ps at SS, %d slew and %d capacitance violations" \
        $label $setup $hold $slew $capacitance]
    return [list $setup $hold $slew $capacitance]
}

# Timing objects by database name
set sta_instances [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set sta_instances [[sta::sta_to_db_inst $inst] getName] $inst
}

proc output_pins {inst} {
    global sta_instances
    return [get_pins -of_objects [dict get $sta_instances [$inst getName]] -filter "direction == output"]
}

# Worst slack of the paths through a cell, at its outputs and data inputs
proc worst_pin_slack {inst} {
    global sta_instances
    set worst 1e30
    foreach pin [get_pins -of_objects [dict get $sta_instances [$inst getName]]] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew on the nets that the cell drives, at the driver and every load
proc worst_net_slew {inst} {
    set worst 0.0
    foreach pin [output_pins $inst] {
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

proc leakage {inst} {
    global sta_instances
    return [lindex [sta::instance_power [dict get $sta_instances [$inst getName]] [sta::cmd_scene]] 2]
}

set baseline [readings "release 1.1"]
lassign $baseline base_setup base_hold base_slew base_capacitance

# Candidates
# Cells of the allowed groups in L or SL whose R twin has a layout and timing.
set groups [cell_groups]
utl::report "ECO 2: cell groups read"
set timed_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
    dict set timed_masters [get_name $lib_cell] 1
}
set candidates {}
set original [dict create]
set saving [dict create]
foreach name [lsort [dict keys $groups]] {
    if {[dict get $groups $name] ni $swap_groups} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[flavour_of $master] ni {L SL}} continue
    set twin [$db findMaster [twin_name $master R]]
    if {$twin eq "NULL" || ![dict exists $timed_masters [twin_name $master R]]} {
        utl::warn FLW 240 "ECO 2: no R twin of $master for $name"
        continue
    }
    lappend candidates $name
    dict set original $name $master
    dict set saving $name [leakage $inst]
}
utl::report "ECO 2: [llength $candidates] candidates in groups $swap_groups"

# Every candidate takes its R twin
# Leakage is read after all swaps, since a power query after each swap would
# propagate the activities again.
foreach name $candidates {
    [$block findInst $name] swapMaster [$db findMaster [twin_name [dict get $original $name] R]]
}
foreach name $candidates {
    dict set saving $name [expr {[dict get $saving $name] - [leakage [$block findInst $name]]}]
}
readings "all candidates in R"

# Restore along the failing paths
# Each path that ends below the guard band gives back its swapped cells, the
# most delay for the least leakage saved first, until about its deficit is
# recovered. An R cell at SS takes roughly a third more delay than its L twin,
# so a quarter of its delay in R is counted as recovered. An SLVT cell goes back
# to LVT first, and to SLVT only if its path still fails.
# A register in R adds about 20 ps at SS to its clock-to-output delay or its
# setup time, which counts as a delay of 80 ps here. The path's points do not
# show the register's own arc, since the path starts at its output.
set register_cost 80.0

proc restore {inst_name} {
    global block db original
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    set first [dict get $original $inst_name]
    if {[flavour_of $first] eq "SL" && [flavour_of $master] eq "R"} {
        $inst swapMaster [$db findMaster [twin_name $first L]]
    } else {
        $inst swapMaster [$db findMaster $first]
    }
}

proc swapped_cells {} {
    global block original
    set names {}
    dict for {name first} $original {
        if {[[[$block findInst $name] getMaster] getName] ne $first} {
            lappend names $name
        }
    }
    return $names
}

for {set round 1} {$round <= 40} {incr round} {
    set restored [dict create]
    set paths [find_timing_paths -path_delay max -slack_max $setup_guard \
        -group_path_count 1000000 -endpoint_path_count 5 -unique_paths_to_endpoint]
    foreach path $paths {
        set deficit [expr {$setup_guard - [get_property $path slack]}]
        set costs {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set inst [$pin instance]
            if {$previous ne "" && $inst eq [lindex $previous 0] && [get_property $pin direction] eq "output"} {
                set db_inst [sta::sta_to_db_inst $inst]
                set name [$db_inst getName]
                if {[dict exists $original $name] && [[$db_inst getMaster] getName] ne [dict get $original $name]} {
                    set delay [expr {$arrival - [lindex $previous 1]}]
                    set gain [expr {max([dict get $saving $name], 1e-15)}]
                    lappend costs [list [expr {$delay / $gain}] $name $delay]
                }
            }
            set previous [list $inst $arrival]
        }
        foreach end {startpoint endpoint} {
            set register [sta::sta_to_db_inst [[get_property $path $end] instance]]
            if {$register eq "NULL"} continue
            set name [$register getName]
            if {[dict exists $original $name] && [[$register getMaster] getName] ne [dict get $original $name]
                    && [lsearch -exact -index 1 $costs $name] < 0} {
                set gain [expr {max([dict get $saving $name], 1e-15)}]
                lappend costs [list [expr {$register_cost / $gain}] $name $register_cost]
            }
        }
        set recovered 0.0
        foreach cost [lsort -real -decreasing -index 0 $costs] {
            if {$recovered >= $deficit} break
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
            if {[worst_pin_slack [$block findInst $name]] < $setup_guard} {
                restore $name
                dict set restored $name 1
            }
        }
    }

    # Slew on the nets of swapped cells
    foreach name [swapped_cells] {
        if {[dict exists $restored $name]} continue
        if {[worst_net_slew [$block findInst $name]] > $slew_limit} {
            restore $name
            dict set restored $name 1
        }
    }

    lassign [readings "restore round $round, [llength $paths] paths below the guard band,\
        [dict size $restored] cells restored"] setup hold slew capacitance
    if {[dict size $restored] == 0} break
}

# Final judgement of every swapped cell
set swapped [swapped_cells]
set failures 0
foreach name $swapped {
    set inst [$block findInst $name]
    set slack [worst_pin_slack $inst]
    set slew [worst_net_slew $inst]
    if {$slack < $setup_guard || $slew > $slew_limit} {
        utl::warn FLW 241 [format "ECO 2: %s keeps %.1f ps of setup slack and %.1f ps of slew" $name $slack $slew]
        incr failures
    }
}
lassign [readings "final"] setup hold slew capacitance
if {$failures > 0 || $slew > $base_slew || $capacitance > $base_capacitance || $setup < $base_setup - 1.0} {
    utl::error FLW 242 "ECO 2: $failures swapped cells outside the guard band, or the design's timing or limits got worse"
}

# Swap record
set record [open $record_dir/swaps.txt w]
puts $record "# ECO 2 swaps: instance, master in release 1.1, master now"
foreach name [lsort $swapped] {
    puts $record "$name [dict get $original $name] [[[$block findInst $name] getMaster] getName]"
}
close $record
utl::report "ECO 2: [llength $swapped] of [llength $candidates] candidates swapped"

write_db $pnr_dir/5_swapped.odb
