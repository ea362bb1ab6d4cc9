# Clock arrivals and port arcs of the final layout, timed as the Liberty models are written

source flow/setup.tcl
set corner $::env(CORNER)
set figures [open $::env(FIGURES) a]
fconfigure $figures -buffering line
set failures 0

proc figure {text} {
    puts $::figures $text
    puts $text
}

proc fail {text} {
    figure "FAIL $text"
    incr ::failures
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

use_flavours {R L SL}
read_corner $corner
read_layout $pnr_dir/6_final.odb

# As flow/views.tcl times the models
# No OCV derate and no input driver, with an ideal edge at the clock pins.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $pnr_dir/6_final.spef

# Register clock pins
foreach clock {core_clk ring_clk} {
    set earliest ""
    set latest ""
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        if {$earliest eq "" || $early < $earliest} { set earliest $early }
        if {$latest eq "" || $late > $latest} { set latest $late }
        incr count
    }
    set mean [mean_clock_arrival $clock]
    if {!$count || $mean == 0} {
        fail "layout $corner $clock: no clock arrival at any register"
        continue
    }
    figure [format "layout %s %s registers: %d clock pins, earliest %.1f ps, latest %.1f ps, mean %.1f ps" \
        $corner $clock $count $earliest $latest $mean]
}

# First point of a path
proc first_point {path_end} {
    [$path_end path] start_path
}

# Setup of srs_valid
# The model's setup arc is the data delay from the pin, less the clock delay to
# the capturing register, plus its setup time.
foreach edge {rise fall} {
    set path_ends [find_timing_paths -${edge}_from [get_ports srs_valid] -path_delay max]
    if {![llength $path_ends]} {
        fail "layout $corner srs_valid $edge setup: no path"
        continue
    }
    set path_end [lindex $path_ends 0]
    set data [expr {[$path_end data_arrival_time] - [[first_point $path_end] arrival]}]
    set clock [$path_end target_clk_delay]
    set setup [$path_end margin]
    figure [format "layout %s srs_valid setup %s: %s ps, data %s ps to %s, clock %s ps, setup %s ps" $corner $edge \
        [ps [expr {$data - $clock + $setup}]] [ps $data] [get_full_name [[$path_end path] pin]] [ps $clock] [ps $setup]]
}

# Clock to prec_valid
# The functional SDC loads prec_valid with 8 fF, and the wire adds to it.
set output [get_ports prec_valid]
sta::with_output_to_variable load_report { report_net -digits 4 prec_valid }
if {![regexp {Total capacitance:\s*([-0-9.]+)} $load_report -> load]} {
    fail "layout $corner prec_valid: no total capacitance in report_net"
    set load 0
}
foreach edge {rise fall} {
    set path_ends [find_timing_paths -${edge}_to $output -path_delay max]
    if {![llength $path_ends]} {
        fail "layout $corner prec_valid $edge clock-to-output: no path"
        continue
    }
    set path_end [lindex $path_ends 0]
    set start [get_full_name [[[first_point $path_end] pin] instance]]
    figure [format "layout %s prec_valid clock-to-output %s: %s ps at %.2f fF, from %s" $corner $edge \
        [ps [$path_end data_arrival_time]] $load $start]
}

close $figures
exit [expr {$failures > 0}]
