# Flavour stage readings in both modes at SS and FF, before or after the swaps

source flow/setup.tcl
use_flavours {R L SL}
set when $::env(READINGS)
set flavour_dir $pnr_dir/flavour
set report_dir $pnr_dir/reports
file mkdir $flavour_dir $report_dir
set before_file $report_dir/flavour_readings_before.txt
set routed_odb $pnr_dir/5_route.odb
switch $when {
    before {set odb $routed_odb}
    after {set odb $pnr_dir/5_flavour_swapped.odb}
    default {utl::error FLW 160 "READINGS must be before or after, not $when"}
}
foreach file [list $routed_odb $odb] {
    if {![file exists $file]} {
        utl::error FLW 161 "Flavour readings: no $file"
    }
}

read_corners {SS FF}
read_layout $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
suppress_message STA 1010

# Routed wires
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flavour_dir/$when.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flavour_dir/$when.spef
}

set failures {}

# Swapped cells
# They are found against the routed database, which also shows that the stage
# changed masters only. Every cell must be in its place with the master it had
# or a flavour twin of it.
set swapped {}
if {$when eq "after"} {
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $routed_odb
    set routed_block [[$routed getChip] getBlock]
    set changed {}
    foreach old [$routed_block getInsts] {
        set name [$old getName]
        set new [$block findInst $name]
        if {$new eq "NULL"} {
            lappend changed "$name is gone"
            continue
        }
        if {[$new getLocation] ne [$old getLocation] || [$new getOrient] ne [$old getOrient]
                || [$new getPlacementStatus] ne [$old getPlacementStatus]} {
            lappend changed "$name moved"
        }
        set old_master [[$old getMaster] getName]
        set new_master [[$new getMaster] getName]
        if {$new_master eq $old_master} continue
        if {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new_master ""]} {
            lappend changed "$name changed from $old_master to $new_master"
            continue
        }
        lappend swapped $name
    }
    if {[llength [$block getInsts]] != [llength [$routed_block getInsts]]} {
        lappend changed "[llength [$block getInsts]] cells against [llength [$routed_block getInsts]] routed"
    }
    odb::dbDatabase_destroy $routed
    if {[llength $changed] > 0} {
        lappend failures "[llength $changed] changes beyond masters, among them [join [lrange $changed 0 9] {, }]"
    }
    if {[llength $swapped] == 0} {
        lappend failures "no swapped cell"
    }
}

set sta_instances [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set sta_instances [[sta::sta_to_db_inst $inst] getName] $inst
}

proc worst_path_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 162 "Flavour readings: no $delay path at $corner"
    }
    return $worst
}

# Readings
set lines [list "# $routed_odb [file mtime $routed_odb]"]
set guard_lines {}
set path_file $report_dir/flavour_guard_paths.txt
file delete $path_file
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    foreach corner {SS FF} {
        set setup [worst_path_slack max [string tolower $corner]]
        set hold [worst_path_slack min [string tolower $corner]]
        lappend lines [format "%s %s setup %.2f hold %.2f slew %d capacitance %d" \
            $mode $corner $setup $hold $slew $capacitance]
    }

    # Guard bands and slew of the swapped cells, setup in func
    # Setup at FF has hundreds of ps in hand, so a pin's worst slack over both
    # corners is its slack at SS.
    if {$mode ne "func" || [llength $swapped] == 0} continue
    set worst [dict create]
    foreach name $swapped {
        lassign [flavour_region $name] region band
        foreach pin [get_pins -of_objects [dict get $sta_instances $name]] {
            if {[get_property $pin is_clock]} continue
            if {[get_property $pin direction] eq "output"} {
                foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                    set load_slew [get_property $load slew_max]
                    if {$load_slew > $flavour_slew_limit} {
                        lappend failures [format "%.1f ps of slew at %s, on the net of swapped cell %s" \
                            $load_slew [get_full_name $load] $name]
                    }
                }
            }
            set slack [get_property $pin slack_max]
            if {$slack eq "INF"} continue
            if {![dict exists $worst $region] || $slack < [lindex [dict get $worst $region] 0]} {
                dict set worst $region [list $slack [get_full_name $pin] $band]
            }
        }
    }
    foreach {region patterns band} $flavour_regions {
        if {![dict exists $worst $region]} {
            lappend guard_lines "guard $region none $band"
            continue
        }
        lassign [dict get $worst $region] slack pin
        lappend guard_lines [format "guard %s %.2f %s %s" $region $slack $band $pin]
        if {$slack < $band} {
            lappend failures [format "a path through swapped cell pin %s keeps %.1f ps, below the %s band of %s ps" \
                $pin $slack $region $band]
        }
        set output [open $path_file a]
        puts $output "Worst path through a swapped cell of the $region region (band $band ps)"
        close $output
        report_checks -through [get_pins $pin] -path_delay max -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $path_file
    }
}

set output [open $report_dir/flavour_readings_$when.txt w]
foreach line [concat $lines $guard_lines] {
    puts $output $line
    utl::report "Flavour readings $when: $line"
}
if {$when eq "after"} {
    puts $output "swapped [llength $swapped]"
}
close $output

# Against the readings before the stage
# Hold at FF must not fall in either mode, and where it stood at or above
# the floor it must stay there. Slew and capacitance violations must not
# grow.
if {$when eq "after"} {
    if {![file exists $before_file]} {
        lappend failures "no $before_file"
    } else {
        set channel [open $before_file]
        set before_lines [split [string trim [read $channel]] \n]
        close $channel
        if {[lindex $before_lines 0] ne [lindex $lines 0]} {
            lappend failures "$before_file is of another $routed_odb ([lindex $before_lines 0])"
        }
        set before [dict create]
        foreach line [lrange $before_lines 1 end] {
            if {![regexp {^(func|shift) (SS|FF) setup (\S+) hold (\S+) slew (\d+) capacitance (\d+)$} $line \
                    -> mode corner setup hold slew capacitance]} {
                lappend failures "unread line in $before_file: $line"
                continue
            }
            dict set before [list $mode $corner] [list $hold $slew $capacitance]
        }
        foreach line [lrange $lines 1 end] {
            regexp {^(\S+) (\S+) setup \S+ hold (\S+) slew (\d+) capacitance (\d+)$} $line -> mode corner hold slew capacitance
            if {![dict exists $before [list $mode $corner]]} {
                lappend failures "no $mode $corner reading in $before_file"
                continue
            }
            lassign [dict get $before [list $mode $corner]] hold_before slew_before capacitance_before
            if {$slew > $slew_before || $capacitance > $capacitance_before} {
                lappend failures "$mode $corner: $slew slew and $capacitance capacitance violations,\
                    against $slew_before and $capacitance_before before"
            }
            if {$corner ne "FF"} continue
            if {$hold < $hold_before} {
                lappend failures "$mode hold at FF fell from $hold_before to $hold ps"
            } elseif {$hold < $flavour_hold_floor} {
                utl::warn FLW 163 "Flavour readings: $mode hold at FF stood at $hold_before ps before the stage,\
                    below the floor of $flavour_hold_floor ps, and the timing ECO stage must mend it"
            }
        }
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        utl::warn FLW 164 "Flavour readings $when: $failure"
    }
    utl::error FLW 165 "Flavour readings $when: [llength $failures] failures"
}
if {$when eq "after"} {
    file rename -force $pnr_dir/5_flavour_swapped.odb $pnr_dir/5_flavour.odb
    utl::report "Flavour readings: $pnr_dir/5_flavour.odb passes"
}
