# ECO 3 on release 2.0's routed database, in a fresh session: the null ECO
# (ECO3_EDIT=0) routes the database as it is, and the edit (ECO3_EDIT=1)
# rewires the mapped spares first. Only nets that gained or lost a pin lose
# their wires, and every cell, master and fill cell stays.
#
# Usage: PNR=folder ECO3_START=6_final.odb ECO3_EDIT=0|1 [ECO3_MAPPING=mapping.tcl]
#        ECO3_OUT=name openroad -threads N -exit eco/eco3_route.tcl

source flow/setup.tcl
use_flavours {R L SL}
read_layout $::env(ECO3_START)
set block [ord::get_db_block]
set edit $::env(ECO3_EDIT)
set out $::env(ECO3_OUT)
file mkdir $pnr_dir/eco $pnr_dir/reports

set_routing_layers -signal M2-M7 -clock M4-M7

# A start without a DEF of its own (a probe on an earlier stage) writes one,
# for the comparison of every net afterwards.
if {[info exists ::env(ECO3_START_DEF)]} {
    write_def $::env(ECO3_START_DEF)
}

# Edit
# Every pin of the change is found on the unedited database first, then each
# spare's inputs leave their ties, its output gets a net of its own, and a
# gate with a sink takes that flop pin over.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} {
        lappend touched [$net getName]
    }
}

proc find_iterm {text} {
    global block
    set split [string last / $text]
    set inst [$block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 301 "ECO 3: no instance in $text"
    }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 302 "ECO 3: no pin $text"
    }
    return $iterm
}

if {$edit} {
    source eco/eco3_change.tcl
    source $::env(ECO3_MAPPING)
    set flop [$block findInst $eco3_flop]

    foreach entry $change_gates {
        lassign $entry name function inputs
        set output($name) [odb::dbNet_create $block eco3_$name]
        touch $output($name)
    }
    set flop_output [[$flop findITerm QN] getNet]
    foreach entry $change_gates {
        lassign $entry name function inputs
        set nets {}
        foreach input $inputs {
            if {[string match pin:* $input]} {
                set net [[find_iterm [string range $input 4 end]] getNet]
            } elseif {[string match gate:* $input]} {
                set net $output([string range $input 5 end])
            } else {
                set net $flop_output
            }
            lappend nets $net
        }
        set source_nets($name) $nets
    }

    foreach entry $change_gates {
        lassign $entry name function inputs
        set spare [$block findInst $eco3_spare($name)]
        set pins [dict get [dict get $change_forms $function] [[$spare getMaster] getName]]
        # The flow marks every spare gate dont_touch, which also forbids a new
        # connection. The mark is lifted for the edit and set again.
        $spare setDoNotTouch 0
        foreach pin $pins net $source_nets($name) {
            set iterm [$spare findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            touch $net
        }
        [$spare findITerm Y] connect $output($name)
        $spare setDoNotTouch 1
        if {[dict exists $change_sinks $name]} {
            set sink [dict get $change_sinks $name]
            set iterm [expr {$sink eq "flop:D" ? [$flop findITerm D] : [find_iterm [string range $sink 4 end]]}]
            touch [$iterm getNet]
            $iterm disconnect
            $iterm connect $output($name)
        }
    }

    # Wires and guides of the touched nets
    # The old wires go, and each net gets a guide over its pins on M1 to M5,
    # one global cell wider all round, so that the detailed router routes it
    # alone without a global route of the block.
    set tech [ord::get_db_tech]
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        utl::error FLW 304 "ECO 3: the start database has no global-route grid"
    }
    set grid [$gcell_grid getGridX]
    set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set die [$block getDieArea]
    foreach name $touched {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set pins [$net getTermBBox]
        set box [odb::Rect]
        $box init [expr {max([$die xMin], ([$pins xMin] / $gcell - 1) * $gcell)}] \
            [expr {max([$die yMin], ([$pins yMin] / $gcell - 1) * $gcell)}] \
            [expr {min([$die xMax], ([$pins xMax] / $gcell + 2) * $gcell)}] \
            [expr {min([$die yMax], ([$pins yMax] / $gcell + 2) * $gcell)}]
        foreach {layer via_layer} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M5} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
        }
    }
    set channel [open $pnr_dir/eco/${out}_touched.txt w]
    foreach name [lsort $touched] {
        puts $channel $name
    }
    close $channel
    utl::report "ECO 3 edit: [llength $change_gates] gates and one flop rewired, [llength $touched] nets touched"
}

# Touched nets of an edit made in an earlier session
if {[info exists ::env(ECO3_TOUCHED)]} {
    set channel [open $::env(ECO3_TOUCHED)]
    foreach name [split [string trim [read $channel]] \n] {
        if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 305 "ECO 3: touched net $name is not in the database"
        }
        lappend touched $name
    }
    close $channel
    set tech [ord::get_db_tech]
    set grid [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set die [$block getDieArea]

    # A repair round (ECO3_REPAIR=1) takes the nets that the last round's
    # markers named: their wires go and each gets a guide over its pins,
    # while every other net, the ECO's routed nets included, is held.
    if {[info exists ::env(ECO3_REPAIR)] && $::env(ECO3_REPAIR)} {
        foreach name $touched {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
            set pins [$net getTermBBox]
            set box [odb::Rect]
            $box init [expr {max([$die xMin], ([$pins xMin] / $gcell - 1) * $gcell)}] \
                [expr {max([$die yMin], ([$pins yMin] / $gcell - 1) * $gcell)}] \
                [expr {min([$die xMax], ([$pins xMax] / $gcell + 2) * $gcell)}] \
                [expr {min([$die yMax], ([$pins yMax] / $gcell + 2) * $gcell)}]
            foreach {layer via_layer} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M5} {
                odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
            }
        }
        utl::report "ECO 3 repair round: [llength $touched] nets named by markers routed again"
    }
}

# Access points alone, for the routing session
if {[info exists ::env(ECO3_ACCESS_ONLY)] && $::env(ECO3_ACCESS_ONLY)} {
    set start [clock seconds]
    pin_access
    write_db $pnr_dir/${out}_access.odb
    utl::report "ECO 3: access points of every pin stored in ${out}_access.odb in [expr {[clock seconds] - $start}] s"
    exit
}

# Guides
# Global routing left a guide for every net in the database, and in a fresh
# session the detailed router routes every net that has one, over the wires
# that are already there. So every net that keeps its wires loses its guides,
# and the router sees only the nets that the edit touched. ECO3_GUIDES=keep
# leaves them, to show the router's behaviour without this step.
set guide_mode [expr {[info exists ::env(ECO3_GUIDES)] ? $::env(ECO3_GUIDES) : "clear"}]
set cleared 0
if {$guide_mode eq "clear"} {
    foreach net [$block getNets] {
        if {[$net getName] in $touched} continue
        if {[llength [$net getGuides]] > 0} {
            $net clearGuides
            incr cleared
        }
    }
}
set to_route 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr to_route
    }
}
utl::report "ECO 3: guides cleared on $cleared nets that keep their wires, $to_route nets to route"

# Held wires
# With ECO3_HOLD=1 every net that keeps its wires is held: its wire is
# detached from it and kept, and the net becomes special, with each segment
# and via of that wire as a special shape. The router then sees those shapes
# as fixed and cannot move them. After the route the special shapes go, and
# each held net gets its own wire back, unchanged.
#
# The router writes a preferred access point back for the pins of every
# regular net, and a net that is special while it finds them has none, so it
# stopped with DRT-0300 at the end of the first try. The access points are
# therefore found in a session of their own (ECO3_ACCESS_ONLY=1), with every
# net regular, and stored in the database, which the routing session reads
# with the touched nets' list (ECO3_TOUCHED) and routes with those points.
# Within one session the router keeps the design that pin_access loaded, and
# would not see the held nets.
set hold [expr {[info exists ::env(ECO3_HOLD)] && $::env(ECO3_HOLD)}]
set held {}
set access [expr {[info exists ::env(ECO3_TOUCHED)] ? "-no_pin_access" : ""}]
if {$hold} {
    set start [clock seconds]
    set shapes 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $touched} continue
        set wire [$net getWire]
        set items {}
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend items [list via $via {*}[$shape getViaXY]]
                } else {
                    lappend items [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        $wire detach
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item $items {
            if {[lindex $item 0] eq "via"} {
                odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
            } else {
                lassign $item kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            incr shapes
        }
        lappend held [list $net $wire]
    }
    utl::report "ECO 3: [llength $held] nets held with $shapes special shapes in [expr {[clock seconds] - $start}] s"
}

# Fill
# With ECO3_FILL=lift the fill cells leave the rows for the route and are put
# back by the placer afterwards, into the same gaps.
set fill_mode [expr {[info exists ::env(ECO3_FILL)] ? $::env(ECO3_FILL) : "keep"}]
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
if {$fill_mode eq "lift"} {
    set fill_before 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fillers} {
            incr fill_before
        }
    }
    remove_fillers
    utl::report "ECO 3: $fill_before fill cells lifted for the route"
}

# Detailed route
# With nothing to route (the null ECO) the router has no guide to start from,
# so its own checker reads the whole layout instead.
#
# With ECO3_ROUNDS above 1, a route that ends with markers is followed by
# another round in the same session, in which every held net that a marker
# names is released: it gets its own wire back and a guide, so the router may
# mend it. ECO3_END_ITER bounds the router's passes in each round.
proc marker_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        }
    }
    close $channel
    return [lsort -unique $nets]
}

proc add_guides {net} {
    global block tech gcell die
    set pins [$net getTermBBox]
    set box [odb::Rect]
    $box init [expr {max([$die xMin], ([$pins xMin] / $gcell - 1) * $gcell)}] \
        [expr {max([$die yMin], ([$pins yMin] / $gcell - 1) * $gcell)}] \
        [expr {min([$die xMax], ([$pins xMax] / $gcell + 2) * $gcell)}] \
        [expr {min([$die yMax], ([$pins yMax] / $gcell + 2) * $gcell)}]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M5} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
    }
}

proc release_held {net} {
    global held
    set index [lsearch -exact -index 0 $held $net]
    if {$index < 0} {
        return 0
    }
    set wire [lindex $held $index 1]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    set held [lreplace $held $index $index]
    return 1
}

set rounds [expr {[info exists ::env(ECO3_ROUNDS)] ? $::env(ECO3_ROUNDS) : 1}]
set end_iter [expr {[info exists ::env(ECO3_END_ITER)] ? [list -droute_end_iter $::env(ECO3_END_ITER)] : {}}]
set released {}
set start [clock seconds]
file delete $pnr_dir/reports/${out}_drc.rpt
if {$to_route > 0} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set report $pnr_dir/reports/${out}_drc_round$round.rpt
        detailed_route -output_drc $report -verbose 1 {*}$end_iter {*}$access
        file copy -force $report $pnr_dir/reports/${out}_drc.rpt
        set named [marker_nets $report]
        utl::report "ECO 3 route round $round: [llength $named] nets named by markers"
        if {[llength $named] == 0 || $round == $rounds} break
        set count 0
        foreach name $named {
            set net [$block findNet $name]
            if {$net ne "NULL" && [release_held $net]} {
                add_guides $net
                lappend released $name
                incr count
            }
        }
        utl::report "ECO 3 route round $round: $count held nets beside a marker released"
        if {$count == 0} break
    }
} else {
    drt::check_drc -output_file $pnr_dir/reports/${out}_drc.rpt
}
set channel [open $pnr_dir/eco/${out}_released.txt w]
foreach name [lsort -unique $released] {
    puts $channel $name
}
close $channel
utl::report "ECO 3 detailed route: [expr {[clock seconds] - $start}] s, [llength [lsort -unique $released]] held nets released"

# Held nets get their own wires back
foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}
if {$hold} {
    utl::report "ECO 3: [llength $held] held nets have their wires back"
}

if {$fill_mode eq "lift"} {
    filler_placement $fillers
    global_connect
    set fill_after 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fillers} {
            incr fill_after
        }
    }
    utl::report "ECO 3: $fill_after fill cells placed again"
}

set markers 0
if {[file exists $pnr_dir/reports/${out}_drc.rpt]} {
    set report [open $pnr_dir/reports/${out}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
utl::report "ECO 3 route $out: $markers markers, $unrouted nets without wires"

set channel [open $pnr_dir/eco/${out}_named.txt w]
foreach name [marker_nets $pnr_dir/reports/${out}_drc.rpt] {
    puts $channel $name
}
close $channel

write_db $pnr_dir/$out.odb
write_def $pnr_dir/$out.def
if {[info exists ::env(ECO3_ALLOW_MARKERS)] && $::env(ECO3_ALLOW_MARKERS) && $unrouted == 0} {
    utl::report "ECO 3 route $out: $markers markers left for a repair round"
} elseif {$markers > 0 || $unrouted > 0} {
    utl::error FLW 303 "ECO 3 route $out left $markers markers and $unrouted nets without wires"
}
