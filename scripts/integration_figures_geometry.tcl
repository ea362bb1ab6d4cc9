# Outline, signal pins and supply straps of the final database

source flow/setup.tcl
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

use_flavours {R L SL}
read_layout $pnr_dir/6_final.odb
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]

proc um {value} {
    format %.3f [expr {$value / $::unit}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
set insets [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
figure [format "outline: die %.3f x %.3f um, %.0f um2, core inset %s um (west south east north)" \
    $width $height [expr {$width * $height}] [lmap inset $insets { um $inset }]]

# Signal pins by group
# A pin's position is its centre along the edge, from the die's lower-left corner.
proc pin_edge {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "port [$bterm getName] has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set edge [pin_edge $box]
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    }
    dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] $position]
}

set groups {
    srs {srs_valid srs_ready srs_data* srs_last}
    csi {csi_valid csi_ready csi_data* csi_last}
    prec {prec_valid prec_ready prec_data* prec_exponent* prec_last}
    core {core_clk core_rst_n}
    scan_in {scan_in*}
    scan_out {scan_en scan_out* scan_mode}
    ring {ring_*}
}
set placed {}
foreach {group patterns} $groups {
    set members {}
    foreach name [dict keys $pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $name
                break
            }
        }
    }
    if {![llength $members]} {
        fail "pins $group: no port matches $patterns"
        continue
    }
    set edges [lsort -unique [lmap name $members { lindex [dict get $pins $name] 0 }]]
    set layers [lsort -unique [lmap name $members { lindex [dict get $pins $name] 1 }]]
    set positions [lsort -real [lmap name $members { lindex [dict get $pins $name] 2 }]]
    set axis [expr {[lindex $edges 0] in {west east} ? "y" : "x"}]
    figure [format "pins %s: %d ports, edge %s, layer %s, %s = %.3f to %.3f um" $group [llength $members] \
        [join $edges /] [join $layers /] $axis [expr {[lindex $positions 0] / $unit}] [expr {[lindex $positions end] / $unit}]]
    lappend placed {*}$members
}
foreach name {core_clk core_rst_n ring_clk} {
    if {![dict exists $pins $name]} {
        fail "pin $name: no such port"
        continue
    }
    lassign [dict get $pins $name] edge layer position
    figure [format "pin %s: edge %s, layer %s, at %.3f um" $name $edge $layer [expr {$position / $unit}]]
}
foreach name [dict keys $pins] {
    if {$name ni $placed} {
        fail "pin $name is in no group"
    }
}

# Supply pins
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "straps $net: no supply pin"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    set widths [lsort -unique [lmap box $boxes { um [$box getDX] }]]
    set bottoms [lsort -unique [lmap box $boxes { um [expr {[$box yMin] - [$die yMin]}] }]]
    set tops [lsort -unique [lmap box $boxes { um [expr {[$box yMax] - [$die yMin]}] }]]
    set lefts [lsort -real [lmap box $boxes { expr {([$box xMin] - [$die xMin]) / $unit} }]]
    set steps [lsort -unique [lmap left [lrange $lefts 1 end] previous [lrange $lefts 0 end-1] {
        format %.3f [expr {$left - $previous}]
    }]]
    figure [format "straps %s: %d pin shapes on %s, width %s um, y = %s to %s um, left edges %.3f to %.3f um, step %s um" \
        $net [llength $boxes] [join $layers /] [join $widths /] [join $bottoms /] [join $tops /] \
        [lindex $lefts 0] [lindex $lefts end] [join $steps /]]
}

# Grid pitch per layer
# The pitch is the step between a net's own straps, taken as the most frequent
# one. Only wires over half the core's extent count as straps, which leaves out
# via stacks and the short straps over the memories.
set core_width [$core dx]
set core_height [$core dy]
set grid_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[$wire getDX] < [$wire getDY]} {
                if {[$wire getDY] < $core_height / 2} continue
            } elseif {[$wire getDX] < $core_width / 2} continue
            dict set grid_layers [[$wire getTechLayer] getName] 1
        }
    }
}
if {![dict size $grid_layers]} {
    fail "grid: no supply wires"
}
foreach layer [lsort -dictionary [dict keys $grid_layers]] {
    set steps {}
    foreach net {VDD VSS} {
        set centres {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                if {[$wire getDX] < [$wire getDY]} {
                    if {[$wire getDY] < $core_height / 2} continue
                    lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
                } else {
                    if {[$wire getDX] < $core_width / 2} continue
                    lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
                }
            }
        }
        set centres [lsort -integer -unique $centres]
        foreach centre [lrange $centres 1 end] previous [lrange $centres 0 end-1] {
            dict incr steps [expr {$centre - $previous}]
        }
    }
    if {![dict size $steps]} {
        fail "grid $layer: fewer than two straps of a net"
        continue
    }
    set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
    figure "grid $layer: straps every [um $common] um"
}

# Signal routing layers
# Read from the routed DEF, since the database gives a net's wire only as an
# encoded stream.
set def_file $pnr_dir/6_final.def
if {![file exists $def_file]} {
    fail "signal layers: no $def_file"
} else {
    set channel [open $def_file]
    set section ""
    set routed {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^(NETS|SPECIALNETS|END)\s} $line -> keyword]} {
            set section [expr {$keyword eq "END" ? "" : $keyword}]
            continue
        }
        if {$section ne "NETS"} continue
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            dict incr routed $layer
        }
    }
    close $channel
    if {![dict size $routed]} {
        fail "signal layers: no routed wire in the NETS section of $def_file"
    } else {
        set layers [lsort -dictionary [dict keys $routed]]
        figure "signal layers: [join $layers { }] ([join [lmap layer $layers { format %s=%d $layer [dict get $routed $layer] }] {, }] route segments)"
    }
}

close $figures
exit [expr {$failures > 0}]
