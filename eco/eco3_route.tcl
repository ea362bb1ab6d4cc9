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
set start [clock seconds]
file delete $pnr_dir/reports/${out}_drc.rpt
if {$to_route > 0} {
    detailed_route -output_drc $pnr_dir/reports/${out}_drc.rpt -verbose 1
} else {
    drt::check_drc -output_file $pnr_dir/reports/${out}_drc.rpt
}
utl::report "ECO 3 detailed route: [expr {[clock seconds] - $start}] s"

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

write_db $pnr_dir/$out.odb
write_def $pnr_dir/$out.def
if {$markers > 0 || $unrouted > 0} {
    utl::error FLW 303 "ECO 3 route $out left $markers markers and $unrouted nets without wires"
}
