# Dry run of ECO 3: every gate of eco/eco3_change.tcl and the REJECTED flop
# mapped to a free spare of release 2.0's routed layout, and the nets that
# the edit will reroute
#
# Usage: ECO3_START=6_final.odb ECO3_OUT=folder openroad -exit eco/eco3_map.tcl
# Writes mapping.tcl (read by the edit), mapping.txt (the table) and nets.txt.
# It fails when a pin of the change is missing, a gate finds no free spare, or
# the flop's spare is not on a ring_clk leaf and the ring's chain.

source flow/clock_domain.tcl
source flow/scan_order.tcl
source [expr {[info exists ::env(ECO3_CHANGE)] ? $::env(ECO3_CHANGE) : "eco/eco3_change.tcl"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_db $::env(ECO3_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(ECO3_OUT)
file mkdir $out_dir
set ring_chain 7

proc fail {message} {
    puts "ECO3 DRY RUN FAIL $message"
    exit 1
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Existing pins of the change
proc find_pin {text} {
    set split [string last / $text]
    set inst [$::block findInst [string range $text 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        fail "no instance [string range $text 0 [expr {$split - 1}]]"
    }
    set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net on pin $text"
    }
    return $iterm
}

set gate_function [dict create]
set gate_inputs [dict create]
set loads [dict create]
foreach entry $change_gates {
    lassign $entry name function inputs
    dict set gate_function $name $function
    dict set gate_inputs $name $inputs
    dict set loads $name {}
}
set loads_flop {}
foreach entry $change_gates {
    lassign $entry name function inputs
    foreach input $inputs {
        if {[string match gate:* $input]} {
            set source [string range $input 5 end]
            if {![dict exists $gate_function $source]} {
                fail "gate $name reads an unknown gate $source"
            }
            if {$name ni [dict get $loads $source]} {
                dict lappend loads $source $name
            }
        } elseif {$input eq "flop"} {
            if {$name ni $loads_flop} {
                lappend loads_flop $name
            }
        } elseif {[string match pin:* $input]} {
            find_pin [string range $input 4 end]
        } else {
            fail "gate $name has an input of unknown form: $input"
        }
    }
}

# Free spares
# A gate is free while every input is on its cluster's ties and its output
# drives nothing; a flop while its data pin is on the low tie.
set free {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
    set master [[$inst getMaster] getName]
    set ties [list spare_${cluster}_low spare_${cluster}_high]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            if {$net eq "NULL" || [$net getName] ni $ties} {
                set used 1
            }
        } elseif {[$iterm isOutputSignal] && $master ne $change_flop_master && $net ne "NULL"} {
            set used 1
        }
    }
    if {$used || [string match TIE* $master]} continue
    if {$master eq $change_flop_master} {
        lappend spare_flops $inst
    } else {
        lappend free $inst
    }
}
puts "[llength $free] free spare gates, [llength $spare_flops] free spare flops"

# The REJECTED flop: the free ring_clk spare nearest to the output register
# of bit 2, which is what its value feeds
set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    if {[$block findNet scan_in_buffered_$chain] eq "NULL"} {
        fail "no net scan_in_buffered_$chain"
    }
    foreach flop [scan_chain_flops $block $chain] {
        dict set chain_of [$flop getName] $chain
    }
}
set out_data2_inst [[find_pin [string range $out_data2 4 end]] getInst]
lassign [centre $out_data2_inst] tx ty
set best ""
foreach spare $spare_flops {
    if {[clock_port [[$spare findITerm CLK] getNet]] ne "ring_clk"} continue
    lassign [centre $spare] sx sy
    set distance [expr {(abs($sx - $tx) + abs($sy - $ty)) / $dbu}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$spare getName] < [$best getName])} {
        set best $spare
        set best_distance $distance
    }
}
if {$best eq ""} {
    fail "no free spare flop on ring_clk"
}
set flop $best
set flop_leaf [[$flop findITerm CLK] getNet]
set flop_chain [expr {[dict exists $chain_of [$flop getName]] ? [dict get $chain_of [$flop getName]] : "none"}]
if {$flop_chain ne $ring_chain} {
    fail "spare flop [$flop getName] is on chain $flop_chain, not on the ring's chain $ring_chain"
}
set place(flop) [centre $flop]
set mapped(flop) $flop
set distance_of(flop) $best_distance

# Gates, from the existing signals towards the sinks
# A gate is mapped once each of its inputs has a place: the driver of an
# existing net, the flop, or a spare already chosen. Its target is the mean
# of those places and of the existing flop pin that it takes over, if any.
# The first dry run mapped from the sinks back instead and put the whole OR
# tree by the node's output register at the south pins, so that the copy
# bits' own inverters (INVx1, RVT) drove about 100 um each and two spare
# inputs read 328 ps of slew at SS against Liberty's 320 ps.
proc driver_place {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [centre [$other getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    fail "net [$net getName] has no driver"
}

proc input_places {name} {
    global gate_inputs change_sinks place
    set points {}
    foreach input [dict get $gate_inputs $name] {
        if {[string match pin:* $input]} {
            lappend points [driver_place [find_pin [string range $input 4 end]]]
        } elseif {$input eq "flop"} {
            lappend points $place(flop)
        } else {
            set source [string range $input 5 end]
            if {![info exists place($source)]} {
                return ""
            }
            lappend points $place($source)
        }
    }
    if {[dict exists $change_sinks $name]} {
        set sink [dict get $change_sinks $name]
        if {$sink eq "flop:D"} {
            lappend points $place(flop)
        } else {
            lappend points [centre [[find_pin [string range $sink 4 end]] getInst]]
        }
    }
    return $points
}

set order {}
set pending [lmap entry $change_gates {lindex $entry 0}]
while {[llength $pending] > 0} {
    set progress 0
    foreach name $pending {
        set points [input_places $name]
        if {[llength $points] == 0} continue
        set tx 0.0
        set ty 0.0
        foreach point $points {
            set tx [expr {$tx + [lindex $point 0] / [llength $points]}]
            set ty [expr {$ty + [lindex $point 1] / [llength $points]}]
        }
        set kinds [dict get $change_forms [dict get $gate_function $name]]
        set best ""
        foreach spare $free {
            if {[info exists taken([$spare getName])]} continue
            set master [[$spare getMaster] getName]
            if {![dict exists $kinds $master]} continue
            lassign [centre $spare] sx sy
            set distance [expr {(abs($sx - $tx) + abs($sy - $ty)) / $dbu}]
            if {$best eq "" || $distance < $best_distance
                || ($distance == $best_distance && [$spare getName] < [$best getName])} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            fail "no free spare can carry gate $name ([dict get $gate_function $name])"
        }
        set taken([$best getName]) 1
        set mapped($name) $best
        set place($name) [centre $best]
        set distance_of($name) $best_distance
        lappend order $name
        set pending [lsearch -all -inline -not -exact $pending $name]
        set progress 1
        break
    }
    if {!$progress} {
        fail "gates without a place for their inputs: $pending"
    }
}

# Nets that gain or lose a pin
# Existing nets that the change reads, the nets that lose an output
# register's data pin or the flop's tie, the ties of every spare used, and one
# new net for each gate.
set touched [dict create]
proc touch {net why} {
    if {![dict exists $::touched $net]} {
        dict set ::touched $net $why
    }
}
foreach entry $change_gates {
    lassign $entry name function inputs
    set spare $mapped($name)
    foreach input $inputs {
        if {[string match pin:* $input]} {
            touch [[[find_pin [string range $input 4 end]] getNet] getName] "read by the change"
        }
    }
    set pins [dict get [dict get $change_forms $function] [[$spare getMaster] getName]]
    foreach pin $pins {
        touch [[[$spare findITerm $pin] getNet] getName] "tie of a spare used"
    }
    if {[dict exists $change_sinks $name]} {
        set sink [dict get $change_sinks $name]
        if {$sink ne "flop:D"} {
            touch [[[find_pin [string range $sink 4 end]] getNet] getName] "loses an output register's data pin"
        }
    }
    touch eco3_$name "new"
}
touch [[[$flop findITerm D] getNet] getName] "tie of the flop used"
touch [[[$flop findITerm QN] getNet] getName] "read by the change"

# Mapping for the edit
set channel [open $out_dir/mapping.tcl w]
puts $channel "# Generated by eco/eco3_map.tcl from [file tail $::env(ECO3_START)]"
puts $channel [list set eco3_flop [$flop getName]]
foreach name $order {
    puts $channel [list set eco3_spare($name) [$mapped($name) getName]]
}
close $channel

# Table
proc cluster_of {inst} {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    return $cluster
}
set lines {}
lappend lines [format "%-14s %-6s %-18s %-10s %7s  %s" gate function spare kind cluster "distance to its inputs and sink"]
foreach entry $change_gates {
    lassign $entry name function inputs
    set spare $mapped($name)
    set kind [string map {_ASAP7_75t_L ""} [[$spare getMaster] getName]]
    lappend lines [format "%-14s %-6s %-18s %-10s %7s  %.1f um" $name $function [$spare getName] $kind [cluster_of $spare] $distance_of($name)]
}
set kind [string map {_ASAP7_75t_L ""} [[$flop getMaster] getName]]
lappend lines [format "%-14s %-6s %-18s %-10s %7s  %.1f um" REJECTED flop [$flop getName] $kind [cluster_of $flop] $distance_of(flop)]
lappend lines "REJECTED flop: clock leaf [$flop_leaf getName] ([clock_port $flop_leaf]), chain $flop_chain"
set clusters [lsort -integer -unique [lmap name [array names mapped] {cluster_of $mapped($name)}]]
lappend lines "[llength $change_gates] gates and one flop in [llength $clusters] clusters: [join $clusters {, }]"
set new 0
foreach {net why} $touched {
    if {$why eq "new"} {
        incr new
    }
}
lappend lines "nets to reroute: [dict size $touched], of them $new new and [expr {[dict size $touched] - $new}] existing"

set channel [open $out_dir/mapping.txt w]
puts $channel "# Generated by eco/eco3_map.tcl from release 2.0's 6_final.odb"
foreach line $lines {
    puts $channel $line
}
close $channel
set channel [open $out_dir/nets.txt w]
foreach {net why} $touched {
    puts $channel "$net\t$why"
}
close $channel
foreach line $lines {
    puts $line
}
puts "ECO3 DRY RUN PASS [llength $change_gates] gates and the flop mapped, [dict size $touched] nets to reroute"
