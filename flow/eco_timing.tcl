# Extraction and timing readings shared by the ECO sessions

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
    read_flow_constraints 0
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
    set_propagated_clock [all_clocks]
    return [lsort -real -index 0 $arrivals]
}

# Worst slack per mode and corner, with the sign-off constraints
proc worst_path_slack {delay corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc mode_readings {label} {
    global pnr_dir
    set file [open $pnr_dir/eco/readings.txt a]
    foreach mode {func shift} {
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        foreach corner {ss ff} {
            set setup [worst_path_slack max $corner]
            set hold [worst_path_slack min $corner]
            set line [format "ECO %s, %s at %s: worst setup %.1f ps, worst hold %.1f ps" \
                $label $mode [string toupper $corner] $setup $hold]
            utl::report $line
            puts $file $line
        }
    }
    close $file
    read_flow_constraints 0
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_mode}]
    set_propagated_clock [all_clocks]
}

