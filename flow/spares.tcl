# Spare cells for metal-only fixes
#
# Clusters follow the logic they will serve, so an untimed trial placement
# first shows where each unit's cells land. The core is cut into tiles of
# about 17 um, and each tile gets clusters in proportion to its cells, with
# control logic (ring, sequencer, inversion control) counted four times and
# the lanes twice. Four clusters sit on the ring domain's flops, and their
# flops are clocked by ring_clk. Every other cell is then taken off the rows
# again, and the clusters are put on free sites and fixed, so that global
# placement, repair and the tree work round them.

source flow/clock_domain.tcl

set spare_clusters 97
set ring_clusters 4
set tile_columns 12
set tile_rows 8
set cluster_cap 3
set spare_flavour L
set spare_kinds {
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    inv INVx2 2
    buf BUFx2 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    xor2 XOR2x1 1
    maj MAJx2 1
    flop SDFHx1 2
}
set control_patterns {u_ring/* u_sequencer/* u_inversion/u_sequencer/* u_inversion/u_read_queue/*}
set lane_patterns {u_lanes/*}

proc spare_weight {name} {
    foreach pattern $::control_patterns {
        if {[string match $pattern $name]} {
            return 4
        }
    }
    foreach pattern $::lane_patterns {
        if {[string match $pattern $name]} {
            return 2
        }
    }
    return 1
}

proc standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
}

# Trial placement
set start [clock seconds]
global_placement -density 0.60
utl::report "Spares: trial placement [expr {[clock seconds] - $start}] s"

# Cells by tile
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile_width [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set tile_weight [dict create]
set tile_sum_x [dict create]
set tile_sum_y [dict create]
set ring_x 0.0
set ring_y 0.0
foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($tile_columns - 1, int(($x - $core_x0) / $tile_width))}]
    set row [expr {min($tile_rows - 1, int(($y - $core_y0) / $tile_height))}]
    set weight [spare_weight [$inst getName]]
    set tile "$column $row"
    if {![dict exists $tile_weight $tile]} {
        dict set tile_weight $tile 0
        dict set tile_sum_x $tile 0.0
        dict set tile_sum_y $tile 0.0
    }
    dict incr tile_weight $tile $weight
    dict set tile_sum_x $tile [expr {[dict get $tile_sum_x $tile] + $weight * $x}]
    dict set tile_sum_y $tile [expr {[dict get $tile_sum_y $tile] + $weight * $y}]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[clock_port [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
            lappend ring_points [list $x $y]
        }
    }
}
if {![info exists ring_points]} {
    utl::error FLW 140 "spares: no flop on ring_clk"
}

# Ring area
# The ring's flops split between the node at the south pins and the
# registers and crossings near the core logic, so their mean lies between the
# two. The ring clusters go to the centre of the densest group instead: the
# flops within 15 um of the flop that has the most such neighbours.
set reach [expr {15.0 * $dbu}]
set best_count 0
foreach point $ring_points {
    lassign $point px py
    set near {}
    foreach other $ring_points {
        lassign $other ox oy
        if {abs($ox - $px) + abs($oy - $py) <= $reach} {
            lappend near $other
        }
    }
    if {[llength $near] > $best_count} {
        set best_count [llength $near]
        set best_near $near
    }
}
foreach point $best_near {
    set ring_x [expr {$ring_x + [lindex $point 0]}]
    set ring_y [expr {$ring_y + [lindex $point 1]}]
}
set ring_x [expr {$ring_x / $best_count}]
set ring_y [expr {$ring_y / $best_count}]
utl::report [format "Spares: %d of %d ring_clk flops centred at %.1f, %.1f um" \
    $best_count [llength $ring_points] [expr {$ring_x / $dbu}] [expr {$ring_y / $dbu}]]

# Clusters by tile
# Largest remainders share out the clusters that the ring does not take.
set total_weight 0
dict for {tile weight} $tile_weight {
    incr total_weight $weight
}
set free_clusters [expr {$spare_clusters - $ring_clusters}]
set share {}
set given 0
dict for {tile weight} $tile_weight {
    set exact [expr {double($free_clusters) * $weight / $total_weight}]
    set count [expr {min($cluster_cap, int($exact))}]
    incr given $count
    lappend share [list $tile $count [expr {$exact - int($exact)}]]
}
set share [lsort -real -decreasing -index 2 $share]
set index 0
while {$given < $free_clusters} {
    set entry [lindex $share $index]
    if {[lindex $entry 1] < $cluster_cap} {
        lset share $index 1 [expr {[lindex $entry 1] + 1}]
        incr given
    }
    set index [expr {($index + 1) % [llength $share]}]
}

# Cluster points
# A tile's clusters stand around the weighted centre of its cells, 6 um apart.
set offsets {{0 0} {-6 0} {6 0} {0 -6}}
set points {}
foreach entry $share {
    lassign $entry tile count
    set weight [dict get $tile_weight $tile]
    set cx [expr {[dict get $tile_sum_x $tile] / $weight}]
    set cy [expr {[dict get $tile_sum_y $tile] / $weight}]
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $offsets $k] ox oy
        lappend points [list core_clk [expr {$cx + $ox * $dbu}] [expr {$cy + $oy * $dbu}]]
    }
}
foreach offset [lrange $offsets 0 [expr {$ring_clusters - 1}]] {
    lassign $offset ox oy
    lappend points [list ring_clk [expr {$ring_x + $ox * $dbu}] [expr {$ring_y + $oy * $dbu}]]
}

# Keep-outs
# A cluster point must stay out of every memory's halo and every pin channel,
# with 4 um to spare for the cluster itself.
set keepouts {}
set clearance [expr {4.0 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo * $dbu - $clearance}] [expr {[$box yMin] - $halo * $dbu - $clearance}] \
        [expr {[$box xMax] + $halo * $dbu + $clearance}] [expr {[$box yMax] + $halo * $dbu + $clearance}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc kept_out {x y} {
    set core [$::block getCoreArea]
    if {$x < [$core xMin] + $::clearance || $x > [$core xMax] - $::clearance \
        || $y < [$core yMin] + $::clearance || $y > [$core yMax] - $::clearance} {
        return 1
    }
    foreach box $::keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Nearest free point on a 1 um grid, searched ring by ring
proc free_point {x y} {
    set step $::dbu
    for {set radius 0} {$radius <= 40} {incr radius} {
        set best ""
        for {set i -$radius} {$i <= $radius} {incr i} {
            foreach {dx dy} [list $i -$radius $i $radius -$radius $i $radius $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {![kept_out $px $py]} {
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < [lindex $best 2]} {
                        set best [list $px $py $distance]
                    }
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 0 1]
        }
    }
    utl::error FLW 141 [format "spares: no free point within 40 um of %.1f, %.1f" [expr {$x / $step}] [expr {$y / $step}]]
}

# Clear the trial placement
foreach inst [$block getInsts] {
    if {[standard_cell $inst]} {
        $inst setPlacementStatus NONE
    }
}

# Free sites
# Rows hold only taps at this point, and the spares as they are placed.
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    utl::error FLW 142 [format "spares: no row at %.2f, %.2f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Leftmost site at or right of x where a cell of this width overlaps nothing
proc free_site {row x width} {
    lassign [$row getOrigin] row_x0 row_y0
    set site [[$row getSite] getWidth]
    set left [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
    set spans [expr {[info exists ::occupied($row_y0)] ? $::occupied($row_y0) : {}}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span x1 x2
            if {$left < $x2 && $left + $width > $x1} {
                set left [expr {$row_x0 + int(ceil(double($x2 - $row_x0) / $site)) * $site}]
                set moved 1
            }
        }
    }
    if {$left + $width > [[$row getBBox] xMax]} {
        utl::error FLW 143 "spares: row [$row getName] is full"
    }
    return $left
}

# Spare instances
# Logic inputs are tied, low except for the NOR2 and OAI22, whose tied-high
# inputs hold their outputs low. Outputs stay open. A flop's data is tied low,
# its clock is the port net of its domain, so the tree gives it an ungated
# leaf, and its scan input takes its own output until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {int(0.270 * $dbu)}]
set made 0
set cluster 0
set report [open $pnr_dir/reports/spares.txt w]
foreach point $points {
    lassign $point domain px py
    lassign [free_point $px $py] x y
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    set clock_net [[$block findBTerm $domain] getNet]
    set prefix spare_${cluster}

    set tie_low_net [odb::dbNet_create $block ${prefix}_low]
    set tie_high_net [odb::dbNet_create $block ${prefix}_high]
    set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$spare_flavour] ${prefix}_tie_low]
    set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_$spare_flavour] ${prefix}_tie_high]
    [$tie_low findITerm L] connect $tie_low_net
    [$tie_high findITerm H] connect $tie_high_net
    set cells [list $tie_low $tie_high]

    foreach {kind cell count} $spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            if {$kind eq "flop"} {
                set output [odb::dbNet_create $block ${prefix}_${kind}_${k}_qn]
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm D] connect $tie_low_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm QN] connect $output
                [$inst findITerm SI] connect $output
            } else {
                set tie [expr {$kind in {nor2 oai22} ? $tie_high_net : $tie_low_net}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
            }
            lappend cells $inst
        }
    }

    # Three rows of cells, left to right from the point, on free sites
    set row_x [list $x $x $x]
    set index 0
    foreach inst $cells {
        set slot [expr {$index % 3}]
        set cell_y [expr {$y + ($slot - 1) * $row_height}]
        set row [row_at [lindex $row_x $slot] $cell_y]
        set left [free_site $row [lindex $row_x $slot] [[$inst getMaster] getWidth]]
        lassign [$row getOrigin] row_x0 row_y0
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y0
        $inst setPlacementStatus FIRM
        lappend occupied($row_y0) [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
        lset row_x $slot [expr {$left + [[$inst getMaster] getWidth]}]
        incr index
    }
    incr made [llength $cells]
    puts $report [format "cluster %d %s %.2f %.2f" $cluster $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr cluster
}
global_connect

set spare_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_insts $inst
    }
}
foreach inst $spare_insts {
    set box [$inst getBBox]
    puts $report [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
utl::report "Spares: $cluster clusters, $made cells, [expr {$cluster - $ring_clusters}] on core_clk and $ring_clusters on ring_clk"
