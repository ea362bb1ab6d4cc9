# ECO 2 layout timed as routed, one mode and one corner a session
# Setup is judged at SS and hold at FF, against release 1.1's figures less
# the plan's allowance. At SS, every path through a swapped cell must also keep
# the guard band.

source flow/setup.tcl
source eco/eco2_cells.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set flavours {R L SL}
read_db $pnr_dir/6_final.odb
read_corner $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final.spef
suppress_message STA 1010

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set failures {}
if {$slew > 0 || $capacitance > 0} {
    lappend failures "$slew slew and $capacitance capacitance violations"
}
if {$corner eq "SS" && $setup < $::env(ECO2_MIN_SETUP_PS)} {
    lappend failures [format "setup %.1f ps below %s ps" $setup $::env(ECO2_MIN_SETUP_PS)]
}
if {$corner eq "FF" && $hold < $::env(ECO2_MIN_HOLD_PS)} {
    lappend failures [format "hold %.1f ps below %s ps" $hold $::env(ECO2_MIN_HOLD_PS)]
}

# Guard band of the swapped cells
set guarded 0
set worst_guard ""
if {$corner eq "SS"} {
    set sta_instances [dict create]
    foreach inst [sta::network_leaf_instances] {
        dict set sta_instances [[sta::sta_to_db_inst $inst] getName] $inst
    }
    set record [open $pnr_dir/eco2/swaps.txt]
    while {[gets $record line] >= 0} {
        if {[string match #* $line]} continue
        set name [lindex [split $line] 0]
        if {![dict exists $sta_instances $name]} {
            lappend failures "swapped cell $name not in the layout"
            continue
        }
        foreach pin [get_pins -of_objects [dict get $sta_instances $name]] {
            if {[get_property $pin is_clock]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF"} continue
            if {$worst_guard eq "" || $slack < $worst_guard} {
                set worst_guard $slack
            }
        }
        incr guarded
    }
    close $record
    if {$guarded == 0} {
        lappend failures "no swapped cell read from $pnr_dir/eco2/swaps.txt"
    } elseif {$worst_guard < $::env(ECO2_SETUP_GUARD_PS)} {
        lappend failures [format "a swapped cell's path keeps %.1f ps, below the guard band of %s ps" \
            $worst_guard $::env(ECO2_SETUP_GUARD_PS)]
    }
}

set line [format "ECO 2 %s at %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
    $mode $corner $setup $hold $slew $capacitance]
if {$guarded > 0} {
    append line [format ", worst path through the %d swapped cells %.1f ps" $guarded $worst_guard]
}
puts $line
set readings [open $pnr_dir/eco2/readings_${mode}_[string tolower $corner].txt w]
puts $readings $line
close $readings
report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -group_path_count 3 -format full_clock_expanded \
    > $pnr_dir/eco2/paths_${mode}_[string tolower $corner].rpt

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "READINGS FAIL $mode $corner: $failure"
    }
    exit 1
}
puts "READINGS PASS $mode $corner"
