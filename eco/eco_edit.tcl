# ECO 1 edit: the patched cones into a copy of release 1.0's routed database

source flow/setup.tcl
read_views
read_corners {SS FF}
read_db $::env(ECO_START)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $pnr_dir/eco
file mkdir $eco_dir

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc signal_outputs {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# A cell is dead when none of its outputs reaches a pin or a port.
proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isPhysicalOnly]} {
        return 0
    }
    set outputs [signal_outputs $inst]
    if {[llength $outputs] == 0} {
        return 0
    }
    foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Start
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
# The tree's dummy loads (clkload*) drive nothing by design and stay.
set dead_at_start [dict create]
foreach inst [$block getInsts] {
    if {[dead $inst]} {
        dict set dead_at_start [$inst getName] 1
    }
}
utl::report "ECO 1: release database with [llength [$block getInsts]] cells, [dict size $dead_at_start] of them without loads before the patch"

# Names
# A copied gate or net keeps the patched netlist's hierarchy, with its own name
# prefixed by eco1, since the release netlist uses the same numbering.
proc eco_name {name} {
    set leaf [string range $name [expr {[string last / $name] + 1}] end]
    set scope [string range $name 0 [string last / $name]]
    return "${scope}eco1$leaf"
}

proc new_net {name} {
    global block new_nets
    set eco [eco_name $name]
    set net [$block findNet $eco]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $eco]
        if {$net eq "NULL"} {
            utl::error FLW 201 "ECO 1 could not create net $eco"
        }
        $net setSigType SIGNAL
        lappend new_nets $eco
    }
    return $net
}

# The net behind a reference of the patch: a new net, a register or macro pin
# of the release, or a port (past its input buffer)
proc reference_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            return [new_net $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 202 "ECO 1: $name, which a patched cone reads, is not in the release database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 203 "ECO 1: $name/$pin, which a patched cone reads, has no net"
            }
            return [$iterm getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    utl::error FLW 204 "ECO 1: unknown reference $reference"
}

set new_nets {}
set new_cells {}

# Copied gates
foreach gate $patch_gates {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    set eco [eco_name $name]
    if {[$block findInst $eco] ne "NULL"} {
        utl::error FLW 205 "ECO 1: $eco is already in the release database"
    }
    set inst [odb::dbInst_create $block $master $eco]
    lappend new_cells $inst
    foreach entry $pins {
        lassign $entry pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# New registers
# Each one becomes the scan flop of equal drive, as in the release's scan swap,
# and takes clock and scan enable from the release flop that feeds most of its
# cone, which is in the same domain and close by.
proc cone_registers {net depth} {
    set found {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth > 24} {
        return $found
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[cone_registers [$iterm getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

set new_registers {}
foreach register $patch_registers {
    lassign $register name master_name pins
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
        utl::error FLW 206 "ECO 1: new register $name is a $master_name, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    lappend new_cells $inst
    lappend new_registers $inst
    foreach entry $pins {
        lassign $entry pin reference
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}
foreach inst $new_registers {
    set votes [dict create]
    foreach source [cone_registers [[$inst findITerm D] getNet] 0] {
        if {$source in $new_registers} continue
        dict incr votes [$source getName]
    }
    if {[dict size $votes] == 0} {
        utl::error FLW 207 "ECO 1: no release register feeds [$inst getName]"
    }
    set reference [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
    utl::report "ECO 1: [$inst getName] clocked on [[[$inst findITerm CLK] getNet] getName] like [$reference getName]"
}

# Changed endpoints onto their patched cones
foreach endpoint $patch_endpoints {
    lassign $endpoint name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 208 "ECO 1: endpoint $name is not in the release database"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [reference_net $reference]
}

# Every new net has a driver and a load.
foreach name $new_nets {
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] < 2} {
        utl::error FLW 209 "ECO 1: new net $name has pins [net_pins $net]"
    }
}

# Dead gates swept
set swept {}
while 1 {
    set round {}
    foreach inst [$block getInsts] {
        if {![dict exists $dead_at_start [$inst getName]] && [dead $inst]} {
            lappend round $inst
        }
    }
    if {[llength $round] == 0} break
    foreach inst $round {
        lappend swept [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
utl::report "ECO 1: [llength $new_cells] cells added, [llength $swept] dead cells swept"

# Placement
# Each new cell starts at the mean of the pins that it connects to, taken a few
# times over so that cells joined only to new cells follow them. The legalizer
# then moves it to the nearest free sites while every release cell is locked.
proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
        return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start_location [dict create]
foreach inst $new_cells {
    dict set start_location [$inst getName] {}
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq [[[$block findBTerm scan_en] getNet] getName]} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set name [$other_inst getName]
                if {[dict exists $start_location $name]} {
                    set place [dict get $start_location $name]
                    if {$place eq {}} continue
                } else {
                    set place [pin_centre $other]
                }
                set xs [expr {$xs + [lindex $place 0]}]
                set ys [expr {$ys + [lindex $place 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set start_location [$inst getName] [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
        }
    }
}
foreach inst $new_cells {
    set place [dict get $start_location [$inst getName]]
    if {$place eq {}} {
        utl::error FLW 210 "ECO 1: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

set kept {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        lappend kept $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 3]
}
check_placement -verbose

set moved {}
foreach inst $kept {
    lassign [dict get $before [$inst getName]] master x y
    if {[$inst getLocation] ne [list $x $y]} {
        lappend moved [$inst getName]
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 211 "ECO 1 moved [llength $moved] release cells: [lrange $moved 0 9]"
}
set displacement 0.0
foreach inst $new_cells {
    lassign [dict get $start_location [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::report [format "ECO 1: new cells legalized, at most %.2f um from their start" [expr {$displacement / $dbu}]]

# Scan stitch
# The new flops join the ring domain's chain right after a chain flop on their
# own clock leaf, so that every new step launches and captures on one leaf,
# and the step out of the group keeps the leaf pair of the step it replaces.
# Among such flops the one closest to the new flops is taken, and the new
# flops follow nearest neighbour first.
proc chain_link {inst} {
    # The pin that continues the chain after a flop: an SI pin or a scan_out
    # port on its output net, or the input of a buffer that leads to one
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]] && ![string match HB* [[$load getMaster] getName]]} continue
        set output [[$load findITerm Y] getNet]
        foreach next [$output getITerms] {
            if {[[$next getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        if {[llength [$output getBTerms]] > 0 && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
            return $iterm
        }
    }
    return ""
}

set leaf [[[lindex $new_registers 0] findITerm CLK] getNet]
set centre_x 0
set centre_y 0
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set centre_x [expr {$centre_x + $x / [llength $new_registers]}]
    set centre_y [expr {$centre_y + $y / [llength $new_registers]}]
}
set last ""
set best_distance 1e18
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst in $new_registers || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[chain_link $inst] eq ""} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
        set last $inst
        set best_distance $distance
    }
}
if {$last eq ""} {
    utl::error FLW 212 "ECO 1: no chain flop on [$leaf getName] to join"
}
set link [chain_link $last]

set remaining $new_registers
set previous $last
set order {}
while {[llength $remaining] > 0} {
    set best {}
    set best_distance 1e18
    lassign [$previous getLocation] px py
    foreach inst $remaining {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set previous $best
}
$link disconnect
set previous_net [[$last findITerm QN] getNet]
foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
}
$link connect $previous_net
utl::report "ECO 1: chain 7 runs from [$last getName] through [llength $order] new flops to [[$link getInst] getName]/[[$link getMTerm] getName]"

# Nets to route again
# Every net whose pins changed, and every net of a new cell, loses its wires.
# It keeps its guides and gains one on M1 to M3 over the box of its pins.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set tech [$db getTech]
set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set die [$block getDieArea]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set box [$net getTermBBox]
    set guide [odb::Rect]
    $guide init [expr {max([$die xMin], ([$box xMin] / $gcell - 1) * $gcell)}] \
        [expr {max([$die yMin], ([$box yMin] / $gcell - 1) * $gcell)}] \
        [expr {min([$die xMax], ([$box xMax] / $gcell + 2) * $gcell)}] \
        [expr {min([$die yMax], ([$box yMax] / $gcell + 2) * $gcell)}]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $guide 0
    }
}

# Record of the edit
set record [open $eco_dir/edit.txt w]
puts $record "cells_added [llength $new_cells]"
puts $record "cells_swept [llength $swept]"
puts $record "nets_touched [dict size $touched]"
puts $record "chain_7 [lmap inst $order {$inst getName}]"
foreach inst $new_cells {
    puts $record [list added [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach name $swept {
    puts $record [list swept $name {*}[lrange [dict get $before $name] 0 2]]
}
dict for {name net} $touched {
    puts $record [list touched $name [llength [$net getITerms]]]
}
close $record
utl::report "ECO 1: [dict size $touched] nets to route again"
set names [open $eco_dir/touched.txt w]
puts $names [join [lsort [dict keys $touched]] \n]
close $names
write_db $pnr_dir/5_1_edit.odb
write_def $pnr_dir/5_1_edit.def
