# Figures of the abstract LEF and the Liberty models, and the models' arcs
# against the layout's own timing
# Usage: tclsh scripts/integration_figures_views.tcl VIEWS_DIR FIGURES

lassign $argv views_dir figures_file
set figures [open $figures_file a+]
fconfigure $figures -buffering line
seek $figures 0
set measured [read $figures]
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

# Body of the group that opens at the first brace from start
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
                }
            }
        }
    }
    error "group at $start does not close"
}

# {timing_type related_pin {table {index values}}} of every timing group of a pin
proc pin_arcs {library pin} {
    set start [string first "pin(\"$pin\")" $library]
    if {$start < 0} {
        error "no pin $pin"
    }
    set body [group_body $library $start]
    set arcs {}
    set from 0
    while {[set at [string first "timing()" $body $from]] >= 0} {
        set group [group_body $body $at]
        set from [expr {$at + [string length $group]}]
        regexp {timing_type\s*:\s*(\w+)} $group -> type
        set related ""
        regexp {related_pin\s*:\s*"([^"]+)"} $group -> related
        set tables {}
        foreach {match table} [regexp -all -inline {(\w+)\([^)]*\)\s*\{} $group] {
            set table_body [group_body $group [string first $match $group]]
            set index {}
            regexp {index_1\("([^"]*)"\)} $table_body -> index
            if {![regexp {values\("([^"]*)"\)} $table_body -> values]} continue
            dict set tables $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
        }
        lappend arcs [list $type $related $tables]
    }
    return $arcs
}

proc find_table {arcs type table} {
    foreach arc $arcs {
        lassign $arc arc_type related tables
        if {$arc_type eq $type && [dict exists $tables $table]} {
            return [dict get $tables $table]
        }
    }
    error "no $type arc with $table"
}

# Linear reading of a one-dimensional table, as the timer does between and
# beyond its points
proc table_at {table load} {
    lassign $table index values
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last} {incr point} {
        if {$load <= [lindex $index [expr {$point + 1}]]} break
    }
    set x0 [lindex $index $point]
    set x1 [lindex $index [expr {$point + 1}]]
    set y0 [lindex $values $point]
    set y1 [lindex $values [expr {$point + 1}]]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Abstract LEF
set lef_file $views_dir/mmse_precoder.lef
if {![file exists $lef_file]} {
    fail "lef: no $lef_file"
} else {
    set lef [read_text $lef_file]
    if {![regexp {^# [^\n]*run (\S+):} $lef -> lef_run]} {
        fail "lef: no run named in the first line of $lef_file"
        set lef_run unnamed
    }
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]
            || ![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef -> obstruction]} {
        fail "lef: no SIZE or OBS in $lef_file"
    } else {
        set layers [regexp -all -inline {LAYER\s+(\S+)\s*;} $obstruction]
        set layers [lmap {match layer} $layers { set layer }]
        set top 0
        foreach {match y} [regexp -all -inline {RECT\s+\S+\s+\S+\s+\S+\s+(\S+)\s*;} $obstruction] {
            set top [expr {max($top, $y)}]
        }
        figure [format "lef: run %s, size %s x %s um, obstruction on %s, top y = %.3f um, %.3f um short of the north edge" \
            $lef_run $width $height [join $layers " "] $top [expr {$height - $top}]]
    }
}

# Liberty models against the layout
foreach corner {SS FF} {
    set name [string tolower $corner]
    set lib_file $views_dir/mmse_precoder_$name.lib
    if {![file exists $lib_file]} {
        fail "liberty $corner: no $lib_file"
        continue
    }
    set library [read_text $lib_file]
    if {![regexp {^/\* [^\n]*run (\S+):} $library -> run]} {
        fail "liberty $corner: no run named in the first line of $lib_file"
        set run unnamed
    }
    figure "liberty $corner: run $run"

    # Clock tree arcs
    foreach clock {core_clk ring_clk} {
        if {[catch {
            set arcs [pin_arcs $library $clock]
            set earliest [lindex [find_table $arcs min_clock_tree_path cell_rise] 1 0]
            set latest [lindex [find_table $arcs max_clock_tree_path cell_rise] 1 0]
        } message]} {
            fail "liberty $corner $clock clock tree: $message"
            continue
        }
        figure [format "liberty %s %s clock tree (rise): earliest %.1f ps, latest %.1f ps" $corner $clock $earliest $latest]
        set pattern "layout $corner $clock registers: \\d+ clock pins, earliest (\\S+) ps, latest (\\S+) ps, mean (\\S+) ps"
        if {![regexp $pattern $measured -> layout_earliest layout_latest mean]} {
            fail "compare $corner $clock insertion: no layout reading"
            continue
        }
        figure [format "compare %s %s insertion: liberty %.1f to %.1f ps, layout %.1f to %.1f ps, mean over the registers %.1f ps" \
            $corner $clock $earliest $latest $layout_earliest $layout_latest $mean]
    }

    # Setup of srs_valid
    if {[catch {
        set arcs [pin_arcs $library srs_valid]
        set rise [lindex [find_table $arcs setup_rising rise_constraint] 1 0]
        set fall [lindex [find_table $arcs setup_rising fall_constraint] 1 0]
    } message]} {
        fail "liberty $corner srs_valid setup: $message"
    } else {
        set line [format "compare %s srs_valid setup to core_clk: liberty %.1f ps (rise), %.1f ps (fall)" $corner $rise $fall]
        foreach edge {rise fall} {
            set pattern "layout $corner srs_valid setup $edge: (\\S+) ps, data (\\S+) ps to (\\S+), clock (\\S+) ps, setup (\\S+) ps"
            if {![regexp $pattern $measured -> arc data endpoint clock setup]} {
                fail "compare $corner srs_valid setup $edge: no layout reading"
                continue
            }
            append line [format ", layout %.1f ps (%s: data %.1f ps to %s, clock %.1f ps, setup %.1f ps)" \
                $arc $edge $data $endpoint $clock $setup]
        }
        figure $line
    }

    # Clock to prec_valid
    # The model's table is indexed by the load outside the pin. The layout
    # reading carries the SDC's 8 fF and the wire, so the table is also read
    # at that load.
    if {[catch {
        set arcs [pin_arcs $library prec_valid]
        set tables [dict create rise [find_table $arcs rising_edge cell_rise] fall [find_table $arcs rising_edge cell_fall]]
    } message]} {
        fail "liberty $corner prec_valid clock-to-output: $message"
    } else {
        foreach edge {rise fall} {
            set table [dict get $tables $edge]
            set at_8 [table_at $table 8.0]
            set pattern "layout $corner prec_valid clock-to-output $edge: (\\S+) ps at (\\S+) fF, from (\\S+)"
            if {![regexp $pattern $measured -> arrival load start] || $load <= 0} {
                fail "compare $corner prec_valid clock-to-output $edge: no layout reading"
                continue
            }
            set at_load [table_at $table $load]
            figure [format "compare %s prec_valid clock-to-output %s: liberty %.1f ps at 8 fF and %.1f ps at %.2f fF, layout %.1f ps at %.2f fF from %s, %.1f ps apart at the same load" \
                $corner $edge $at_8 $at_load $load $arrival $load $start [expr {$arrival - $at_load}]]
        }
    }
}

close $figures
exit [expr {$failures > 0}]
