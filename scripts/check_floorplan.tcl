# Holds the placed and stitched databases and the flow's settings to the floorplan, pin, scan and layer targets

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/pnr/3_place.odb"}]
set scan_file [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) : [file join [file dirname $db_file] 3_scan.odb]}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]
set chain_targets {core_clk 7 ring_clk 1}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0
set checks 0

proc check {condition message} {
    incr ::checks
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        puts "FAIL $message"
    }
}

if {![file exists $db_file]} {
    puts "FAIL no database at $db_file"
    exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - 1.5) <= 0.05} [format "core aspect %.3f, not 3:2" $aspect]
set cell_area 0.0
set macro_area 0.0
set placed 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        set placed 0
    }
}
check {$placed} "some instances are not placed"
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= 50.0 && $utilization <= 65.0} \
    [format "utilization %.1f%% outside 50%% to 65%% (52%% at the start)" $utilization]

# Starting utilization
# The floorplan database holds the netlist before placement adds any buffer, in
# a database of its own.
set start_file [file join [file dirname $db_file] 2_floorplan.odb]
if {[file exists $start_file]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_block [[$start_db getChip] getBlock]
    set start_area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start_core [$start_block getCoreArea]
    set start_utilization [expr {100.0 * $start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
    check {abs($start_utilization - 52.0) <= 1.5} \
        [format "starting utilization %.1f%%, not within 1.5 points of 52%%" $start_utilization]
    puts [format "Starting utilization %.1f%% in %s" $start_utilization $start_file]
} else {
    check 0 "no floorplan database at $start_file"
}

# Memories
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
check {[llength $memories] == 7} "[llength $memories] memories, expected 7"
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set core_mid_x [expr {($core_x1 + $core_x2) / 2}]
set core_mid_y [expr {($core_y1 + $core_y2) / 2}]
set bank_x {}
foreach inst $memories {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set orient [$inst getOrient]
    check {$x1 >= $core_x1 && $x2 <= $core_x2 && $y1 >= $core_y1 && $y2 <= $core_y2} "$name lies outside the core"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
    switch $master {
        fakeram_256x64 {
            check {$x2 <= 56.0 + $core_x1} "$name is not in the west bank columns"
            if {[string match *srs* $name]} {
                check {$y1 >= $core_mid_y} "sounding bank $name is not in the north half"
            } else {
                check {$y2 <= $core_mid_y} "Type II bank $name is not in the south half"
            }
            lappend bank_x [list $x1 $orient $name]
        }
        fakeram7_64x256 {
            check {$orient eq "MY"} "fused buffer $name is $orient, its pins must face east"
            check {$x1 >= 56.0 + $core_x1 && $x2 <= $core_mid_x} "fused buffer $name is not in the west centre"
        }
        fakeregfile_128x64 {
            check {$orient eq "R0"} "working memory $name is $orient, its pins must face west"
            check {$x1 >= $core_mid_x && $y1 >= $core_mid_y} "working memory $name is not in the north-east"
        }
    }
}
# The outer column faces east, the inner one west.
foreach entry $bank_x {
    lassign $entry x orient name
    if {$x - $core_x1 < 1.0} {
        check {$orient eq "MY"} "outer bank $name is $orient, its pins must face the inner column"
    } else {
        check {$orient eq "R0"} "inner bank $name is $orient, its pins must face the outer column"
    }
}

# Keep-outs
# No row within the 2 um halo of a memory, and a 10 um channel in front of each pin
# edge, held to 40% density in global placement and soft after it.
set halo 1.99
foreach inst $memories {
    set box [$inst getBBox]
    set x1 [expr {[um [$box xMin]] - $halo}]
    set y1 [expr {[um [$box yMin]] - $halo}]
    set x2 [expr {[um [$box xMax]] + $halo}]
    set y2 [expr {[um [$box yMax]] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set overlap [expr {[um [$rbox xMin]] < $x2 && [um [$rbox xMax]] > $x1 && [um [$rbox yMin]] < $y2 && [um [$rbox yMax]] > $y1}]
        check {!$overlap} "row [$row getName] enters the halo of [$inst getName]"
        if {$overlap} break
    }
    set pin_edge_x [expr {[$inst getOrient] eq "MY" ? [um [$box xMax]] : [um [$box xMin]]}]
    set channel 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        set bx1 [um [$bbox xMin]]
        set bx2 [um [$bbox xMax]]
        set near [expr {min(abs($bx1 - $pin_edge_x), abs($bx2 - $pin_edge_x)) <= 2.5}]
        set span [expr {[um [$bbox yMin]] <= [um [$box yMin]] && [um [$bbox yMax]] >= [um [$box yMax]]}]
        set reduced [expr {[$blockage isSoft] || [$blockage getMaxDensity] <= 40.0}]
        if {$near && $span && $bx2 - $bx1 >= 9.99 && $reduced} {
            set channel 1
        }
    }
    check {$channel} "no 10 um channel of reduced density in front of the pins of [$inst getName]"
}

# Pin shapes
# Across its routing direction a pin is an odd number of minimum widths wide and
# centred on a track of its layer, since the kit's width rules (W.3, W.4) forbid
# an even multiple and wide metal off the track grid.
proc check_pin_shape {name shape} {
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set minimum [$layer getWidth]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set low [$shape xMin]
        set high [$shape xMax]
        set patterns [$grid getNumGridPatternsX]
        set pattern_of {getGridPatternX}
    } else {
        set low [$shape yMin]
        set high [$shape yMax]
        set patterns [$grid getNumGridPatternsY]
        set pattern_of {getGridPatternY}
    }
    set width [expr {$high - $low}]
    set multiple [expr {$width / $minimum}]
    check {$width % $minimum == 0 && $multiple % 2 == 1} \
        "pin $name: $layer_name shape [um $width] um wide, not an odd multiple of the minimum width [um $minimum] um"
    set centre2 [expr {$low + $high}]
    set on_track 0
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [$grid $pattern_of $index] origin count step
        if {($centre2 - 2 * $origin) % (2 * $step) == 0} {
            set on_track 1
        }
    }
    check {$on_track} "pin $name: $layer_name shape centred at [um [expr {$centre2 / 2.0}]] um, off the $layer_name tracks"
}

# Pin sides
set die [$block getDieArea]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set die_mid_y [expr {$die_y2 / 2}]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set west [expr {$x < 0.5}]
    set east [expr {$x > $die_x2 - 0.5}]
    set south [expr {$y < 0.5}]
    set layer [[$box getTechLayer] getName]
    switch -glob $name {
        srs_* { check {$west && $y >= $die_mid_y} "$name is not on the west edge, upper half" }
        csi_* { check {$west && $y <= $die_mid_y} "$name is not on the west edge, lower half" }
        prec_* { check {$east} "$name is not on the east edge" }
        ring_* - scan_* { check {$south} "$name is not on the south edge" }
        core_clk - core_rst_n { check {$south && $x <= 25.0} "$name is not at the south-west corner" }
        default { check 0 "$name is a port of no known interface" }
    }
    check {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] <= 7} \
        "$name is on $layer, above the signal layers"
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            check_pin_shape $name $shape
        }
    }
}
check {$pin_count == 311} "$pin_count signal pins, expected 311"

# Routing layers
# Signals stay on M1 to M7, and the supply pins are on M9, as the limits file says.
set limits [open signoff/mmse_precoder.limits.toml]
set limits_text [read $limits]
close $limits
check {[regexp {top_layer = "M7"} $limits_text] && [regexp {top_supply_layer = "M9"} $limits_text]} \
    "the limits file no longer names M7 and M9"
foreach net {VDD VSS} {
    set supply_pin_layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    check {[llength $supply_pin_layers] > 0 && [lsort -unique $supply_pin_layers] eq "M9"} \
        "$net pins are on [lsort -unique $supply_pin_layers], not M9 alone"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            incr high_wires
        }
    }
}
check {$high_wires == 0} "$high_wires signal wire shapes above M7"

# Every stage that routes or estimates from routes sets its layers, and no
# signal or clock layer lies above M7.
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set routing_stages 0
foreach path [lsort [glob -directory $flow_dir *.tcl]] {
    set text [read_file $path]
    if {![regexp {\m(global_route|detailed_route)\M} $text]} continue
    incr routing_stages
    set settings [regexp -all -inline -line {^\s*set_routing_layers\M.*$} $text]
    check {[llength $settings] > 0} "$path routes without set_routing_layers"
    foreach line $settings {
        foreach kind {signal clock} {
            if {![regexp -- "-$kind\\s+M(\\d+)-M(\\d+)" $line -> bottom top]} {
                check 0 "$path: cannot read the $kind layers of '[string trim $line]'"
                continue
            }
            check {$bottom >= 1 && $top <= 7 && $bottom <= $top} \
                "$path routes ${kind}s on M$bottom to M$top, outside M1 to M7"
        }
    }
}
check {$routing_stages >= 4} "$routing_stages routing stages found in $flow_dir, expected route, droute, eco and eco_route"
puts "layers: $routing_stages routing stages in $flow_dir"

# Scan flops and chains
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } else {
        incr plain_flops
    }
}
check {$scan_flops > 0 && $plain_flops == 0} "$plain_flops flops without scan, $scan_flops scan flops"

# The cell that drives a net, looking through buffers
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Chain counts that the flow asks for
# The scan stage sets them, and the tree stage stitches the same chains again.
set stitch_text [read_file $flow_dir/scan_stitch.tcl]
set stitch_settings [regexp -all -inline -line {^\s*set chains_per_domain \{([^\}]*)\}} $stitch_text]
check {[llength $stitch_settings] == 2} "$flow_dir/scan_stitch.tcl: cannot read one chains_per_domain setting"
foreach {line setting} $stitch_settings {
    check {[dict create {*}$setting] eq [dict create {*}$chain_targets]} \
        "$flow_dir/scan_stitch.tcl stitches {$setting}, not {$chain_targets}"
}
set restitch_text [read_file $flow_dir/cts.tcl]
set restitch_calls [regexp -all -inline -line {^\s*restitch_scan_chains\s+\{([^\}]*)\}} $restitch_text]
check {[llength $restitch_calls] == 2} "$flow_dir/cts.tcl: cannot read one restitch_scan_chains call"
foreach {line setting} $restitch_calls {
    check {[dict create {*}$setting] eq [dict create {*}$chain_targets]} \
        "$flow_dir/cts.tcl stitches {$setting} again, not {$chain_targets}"
}

# Stitched chains
# A chain runs back from a scan_out through SI pins to a scan_in. Chains 0 to 6
# run on core_clk and chain 7 on ring_clk, as the constraints time their ends.
source flow/clock_domain.tcl
if {![file exists $scan_file]} {
    check 0 "no stitched database at $scan_file"
} else {
    set scan_db [odb::dbDatabase_create]
    odb::read_db $scan_db $scan_file
    set scan_block [[$scan_db getChip] getBlock]
    set scan_flops 0
    foreach inst [$scan_block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set chained 0
    set domain_chains [dict create]
    for {set index 0} {$index < 8} {incr index} {
        set bterm [$scan_block findBTerm "scan_out\[$index\]"]
        if {$bterm eq "NULL"} {
            check 0 "no port scan_out\[$index\]"
            continue
        }
        set expected_domain [expr {$index < 7 ? "core_clk" : "ring_clk"}]
        set inst [source_of [$bterm getNet]]
        set length 0
        set foreign 0
        while {$inst ne "" && [string match SDFH* [[$inst getMaster] getName]] && $length <= $scan_flops} {
            incr length
            if {[clock_port [[$inst findITerm CLK] getNet]] ne $expected_domain} {
                incr foreign
            }
            set inst [source_of [[$inst findITerm SI] getNet]]
        }
        set chained [expr {$chained + $length}]
        check {$length > 0} "scan_out\[$index\] is driven by no scan flop"
        check {$foreign == 0} "chain $index has $foreign flops off $expected_domain"
        if {$length > 0} {
            dict incr domain_chains $expected_domain
        }
    }
    check {[dict create {*}[lsort -stride 2 $domain_chains]] eq [dict create {*}[lsort -stride 2 $chain_targets]]} \
        "stitched chains by domain {$domain_chains}, not {$chain_targets}"
    check {$chained == $scan_flops} "$chained of $scan_flops scan flops lie on a chain"
    puts "scan: $scan_flops flops on chains {$domain_chains} in $scan_file"
}

puts "check_floorplan: $checks checks, $failures failed ($db_file)"
exit [expr {$failures ? 1 : 0}]
