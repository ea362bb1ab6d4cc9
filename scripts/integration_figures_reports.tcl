# Figures of the sign-off report and the project's own checks, and the port
# slacks of the integration SDC against the mode's own
# Usage: tclsh scripts/integration_figures_reports.tcl BUILD WORK FIGURES

package require json

lassign $argv build work figures_file
set figures [open $figures_file a]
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

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc ps {ns} {
    format %.1f [expr {$ns * 1000.0}]
}

# Sign-off report
# SIGNOFF_DIR names another configuration's output folder, such as the ECO's.
set signoff_dir $build/signoff/mmse_precoder
if {[info exists ::env(SIGNOFF_DIR)]} {
    set signoff_dir $::env(SIGNOFF_DIR)
}
set report ""
if {![file exists $signoff_dir/report.json]} {
    fail "signoff: no $signoff_dir/report.json"
} elseif {[catch {set report [json::json2dict [read_text $signoff_dir/report.json]]} message]} {
    fail "signoff: $signoff_dir/report.json does not parse: $message"
    set report ""
}

if {$report ne ""} {
    # The report must be of this layout
    set odb_hash [lindex [exec sha256sum $build/pnr/6_final.odb] 0]
    set reported [dict values [dict filter [dict get $report inputs] key *.odb]]
    if {$odb_hash ni $reported} {
        fail "signoff: report.json was not made on $build/pnr/6_final.odb (sha256 [string range $odb_hash 0 11])"
        set report ""
    } else {
        set failed {}
        dict for {check result} [dict get $report checks] {
            if {[dict get $result status] eq "fail"} {
                lappend failed $check
            }
        }
        figure "signoff: verdict [dict get $report verdict], failed checks [expr {[llength $failed] ? [join $failed { }] : "none"}],\
            release [dict get $report release], report of 6_final.odb sha256 [string range $odb_hash 0 11]"
        foreach check $failed {
            foreach item [dict get $report checks $check items] {
                if {[dict get $item status] eq "fail"} {
                    figure "signoff $check [dict get $item name]: [dict get $item text]"
                }
            }
        }
    }
}

proc report_figure {name} {
    if {![dict exists $::report figures $name]} {
        error "no figure $name"
    }
    dict get $::report figures $name
}

proc check_item {check name} {
    foreach item [dict get $::report checks $check items] {
        if {[dict get $item name] eq $name} {
            return [list [dict get $item status] [dict get $item text]]
        }
    }
    error "no item $name in the $check check"
}

if {$report ne ""} {
    # Mean clock arrival as sign-off times it, driver in front of the pin
    foreach corner {SS FF} {
        if {[catch {
            set means {}
            foreach clock {core_clk ring_clk} {
                lappend means "$clock [ps [report_figure clock_arrival_${clock}_func_${corner}_ns]] ps"
            }
            figure "signoff mean clock arrival $corner: [join $means {, }]"
        } message]} {
            fail "signoff mean clock arrival $corner: $message"
        }
    }

    # Power and IR drop
    if {[catch {
        lassign [check_item power total] status text
        set power [report_figure power_mw]
        set memories [report_figure macro_power_mw]
        set workload [report_figure workload_ns]
        figure [format "power: %.2f mW over a workload of %.2f us, memories %.2f mW of it, check %s (%s)" \
            $power [expr {$workload / 1000.0}] $memories $status $text]
    } message]} {
        fail "power: $message"
    }
    foreach net {VDD VSS} {
        if {[catch {
            lassign [check_item ir drop/$net] status text
            if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV} $text -> drop limit millivolts]} {
                error "unread text '$text'"
            }
            figure [format "ir drop %s: %.2f %% (%.1f mV), limit %s %%, %.2f %% left to the SoC, check %s" \
                $net $drop $millivolts $limit [expr {$limit - $drop}] $status]
        } message]} {
            fail "ir drop $net: $message"
        }
    }
}

# Assumed SRAM power
set limits_file signoff/mmse_precoder.limits.toml
set netlist_file $build/pnr/6_final.v
if {![file exists $limits_file] || ![file exists $netlist_file]} {
    fail "sram power: no $limits_file or $netlist_file"
} else {
    set netlist [read_text $netlist_file]
    set total 0
    set parts {}
    foreach {match master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} [read_text $limits_file]] {
        set count [llength [regexp -all -inline -line "^\\s*$master\\s" $netlist]]
        set total [expr {$total + $count * $milliwatts}]
        lappend parts "$count $master at $milliwatts mW"
    }
    if {$total == 0} {
        fail "sram power: no memory of the limits' power table in $netlist_file"
    } else {
        figure [format "sram power assumed: %.1f mW (%s)" $total [join $parts {, }]]
    }
}

# Sign-off slacks at the ports
# sta.tsv holds one slack line per endpoint and start: side, kind, a flag, the
# value in ns, endpoint and startpoint.
proc port_slacks {file} {
    set lines [lmap line [split [read_text $file] \n] { split $line \t }]
    set ports {}
    foreach fields $lines {
        if {[lindex $fields 0] eq "port"} {
            dict set ports [lindex $fields 1] [lindex $fields 2]
        }
    }
    set setup {}
    set hold {}
    foreach fields $lines {
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields tag side kind flag value endpoint startpoint
        set table [expr {$side eq "max" ? "setup" : "hold"}]
        foreach name [list $endpoint $startpoint] {
            if {![dict exists $ports $name]} continue
            if {![dict exists [set $table] $name] || $value < [dict get [set $table] $name]} {
                dict set $table $name $value
            }
        }
    }
    return [list $setup $hold]
}

proc own_slacks {file} {
    set slacks {}
    foreach line [split [string trim [read_text $file]] \n] {
        lassign $line name setup hold
        dict set slacks $name [list $setup $hold]
    }
    return $slacks
}

foreach corner {SS FF} {
    set tsv $signoff_dir/timing/func/$corner/sta.tsv
    set own_file $work/func_$corner.slacks
    if {$report eq ""} {
        fail "signoff slack $corner: no sign-off report of this layout"
        continue
    }
    if {![file exists $tsv]} {
        fail "signoff slack $corner: no $tsv"
        continue
    }
    lassign [port_slacks $tsv] setup hold
    if {![dict size $setup] || ![dict size $hold]} {
        fail "signoff slack $corner: no port slack in $tsv"
        continue
    }
    set own {}
    if {[file exists $own_file]} {
        set own [own_slacks $own_file]
    } else {
        fail "signoff slack $corner: no port slacks of this script's own session ($own_file)"
    }
    set quoted {}
    foreach name {srs_valid prec_valid} {
        lappend quoted $name setup [dict get $setup $name]
    }
    set worst ""
    dict for {name value} $hold {
        if {$worst eq "" || $value < [dict get $hold $worst]} {
            set worst $name
        }
    }
    lappend quoted $worst hold [dict get $hold $worst]
    foreach {name kind value} $quoted {
        set line [format "signoff slack %s %s %s: %.2f ps" $corner $name $kind [expr {$value * 1000.0}]]
        if {$name eq $worst && $kind eq "hold"} {
            append line " (smallest port hold)"
        }
        if {[dict exists $own $name]} {
            set again [lindex [dict get $own $name] [expr {$kind eq "hold"}]]
            append line [format ", %.2f ps in this session, %.2f ps apart" $again [expr {abs($again - 1000.0 * $value)}]]
        }
        figure $line
    }
}

# Integration SDC against the mode's own
proc finite {value} {
    expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}
}

proc largest_shift {reference changed side} {
    set largest 0.0
    set where ""
    dict for {name slacks} $reference {
        if {![dict exists $changed $name]} {
            return [list -1 $name]
        }
        set before [lindex $slacks $side]
        set after [lindex [dict get $changed $name] $side]
        if {![finite $before] || ![finite $after]} continue
        set shift [expr {abs($after - $before)}]
        if {$shift > $largest} {
            set largest $shift
            set where $name
        }
    }
    return [list $largest $where]
}

foreach mode {func shift} {
    foreach corner {SS FF} {
        set mode_file $work/${mode}_$corner.slacks
        set integration_file $work/integration_${mode}_$corner.slacks
        if {![file exists $mode_file] || ![file exists $integration_file]} {
            fail "integration sdc $mode $corner: no port slacks in $work"
            continue
        }
        set reference [own_slacks $mode_file]
        set changed [own_slacks $integration_file]
        lassign [largest_shift $reference $changed 0] setup setup_port
        lassign [largest_shift $reference $changed 1] hold hold_port
        if {$setup < 0 || $hold < 0 || ![dict size $reference] || [dict size $reference] != [dict size $changed]} {
            fail "integration sdc $mode $corner: port slacks do not match up"
            continue
        }
        figure [format "integration sdc %s %s: port slacks move by up to %.2f ps for setup (%s) and %.2f ps for hold (%s)" \
            $mode $corner $setup [expr {$setup_port eq "" ? "none" : $setup_port}] $hold [expr {$hold_port eq "" ? "none" : $hold_port}]]
    }
}

# Own clock tree check, run on the same layout by integration_figures.sh
foreach corner {SS FF} {
    set file $work/clock_tree_$corner.txt
    if {![file exists $file]} {
        fail "clock tree check $corner: no $file"
        continue
    }
    set text [read_text $file]
    set readings {}
    foreach clock {core_clk ring_clk} {
        if {[regexp "$corner $clock: (\\d+) clock pins, insertion (\\S+) to (\\S+) ps, skew (\\S+) ps" $text -> pins earliest latest skew]} {
            lappend readings "$clock $earliest to $latest ps over $pins clock pins, skew $skew ps"
        }
    }
    set misses [regexp -all -inline -line {^FAIL .*$} $text]
    set verdict ""
    if {[regexp -line "^PASS clock tree at $corner\$" $text]} {
        set verdict pass
    } elseif {[llength $misses]} {
        set verdict "fail ([join [lmap miss $misses { string range $miss 5 end }] {, }])"
    }
    if {[llength $readings] != 2 || $verdict eq ""} {
        fail "clock tree check $corner: $file does not read as a finished check"
        continue
    }
    figure "clock tree check $corner: [join $readings {, }], check $verdict"
}

# Scan chains
set file $build/pnr/reports/scan_chains.txt
if {![file exists $file]} {
    fail "scan chains: no $file"
} else {
    set chains [regexp -all -inline -line {^chain (\d+) (\w+) (\d+)$} [read_text $file]]
    set lengths [lmap {match index clock flops} $chains { format "%s %s %s" $index $clock $flops }]
    if {[llength $lengths] != 8} {
        fail "scan chains: [llength $lengths] chains in $file, not 8"
    } else {
        figure "scan chains (chain clock flops): [join $lengths {, }]"
    }
}

close $figures
exit [expr {$failures > 0}]
