# Placement timing at SS and FF, with ideal clocks and the functional constraints

source flow/setup.tcl
read_views
read_corners {SS FF}
read_db $pnr_dir/3_place.odb
read_sdc constraints/func.sdc
set_wire_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]

# Boxes for the layout picture, by unit
set boxes [open $pnr_dir/reports/layout_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $boxes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set unit memory
    } elseif {[string match spare_* [$inst getName]]} {
        set unit spare
    } else {
        set unit [lindex [split [$inst getName] /] 0]
        if {![regexp {^u_(lanes|inversion|srs_ingest|csi_ingest|ring|sequencer)$} $unit]} {
            set unit other
        }
    }
    puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
set report_file $pnr_dir/reports/timing.txt
set report [open $report_file w]

proc emit {line} {
    puts $::report $line
    puts $line
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Cells and utilization
set cells 0
set flavour_counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr flavour_counts $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
emit [format "Placed cells %d (taps aside), LVT %d, SLVT %d (%.1f%%), RVT %d" $cells \
    [dict get $flavour_counts L] [dict get $flavour_counts SL] \
    [expr {100.0 * [dict get $flavour_counts SL] / $cells}] [dict get $flavour_counts R]]
emit [format "Core %.2f x %.2f um, cells %.0f um2, memories %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Slack and total negative slack per corner
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup_wns [ps [sta::worst_slack_scene $scene max]]
    set hold_wns [ps [sta::worst_slack_scene $scene min]]
    set setup_tns [ps [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_tns [ps [sta::total_negative_slack_scene_cmd $scene min]]
    emit [format "%s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" \
        [string toupper $corner] $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Worst path of each clock group
close $report
foreach {corner delay} {ss max ss min ff min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 >> $report_file
}
set report [open $report_file a]

# Accumulator loops
# Each lane's accumulator registers feed back into themselves. We report the worst
# register-to-register path that starts and ends in one lane's accumulators.
set lanes [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^(u_lanes/[^/]*lane[^/]*)/(.*acc.*)$} $name -> lane register]} {
        dict lappend lanes [string map {\\ ""} $lane] [string map {\\ ""} $name]
    }
}
emit ""
emit "Accumulator loops (lane, corner, slack ps, path cells LVT/SLVT/RVT, start, end)"
foreach lane [lsort -dictionary [dict keys $lanes]] {
    set registers [get_cells [dict get $lanes $lane]]
    set data_pins [get_pins -of_objects $registers -filter "name == D"]
    foreach {corner delay} {ss max ff max ff min} {
        set ends [find_timing_paths -from $registers -to $data_pins -scenes $corner \
            -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            emit "$lane [string toupper $corner] no loop path"
            continue
        }
        set end [lindex $ends 0]
        set mix [dict create L 0 SL 0 R 0]
        set seen {}
        foreach point [get_property $end points] {
            set inst [[get_property $point pin] instance]
            set cell [get_full_name [$inst cell]]
            if {$inst in $seen} continue
            lappend seen $inst
            if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
                dict incr mix $flavour
            }
        }
        emit [format "%s %s %s %s %d/%d/%d %s %s" $lane [string toupper $corner] \
            [expr {$delay eq "max" ? "setup" : "hold"}] \
            [format %.1f [get_property $end slack]] \
            [dict get $mix L] [dict get $mix SL] [dict get $mix R] \
            [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
}
close $report
