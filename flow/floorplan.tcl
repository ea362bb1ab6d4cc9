# Floorplan stage: outline, memories, keep-outs, taps, pins, power grid and scan flops

source flow/setup.tcl
read_views
read_corner SS
read_verilog $::env(NETLIST)
link_design mmse_precoder
read_flow_constraints

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# Outline
# Fixed at RTL freeze: the netlist of the frozen RTL (LANES = 2) held 8,276 um2 of
# cells and 6,202 um2 of memories, which at 52% utilization in a 3:2 rectangle
# gave 505 rows by 3,788 sites: a core of 204.552 x 136.35 um. The starting
# utilization of the netlist at hand is reported below, and the floorplan check
# holds it between 50% and 65%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.270
set core_rows 505
set core_sites 3788
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set margin 2.16
set core_x $margin
set core_y $margin
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
utl::report [format "Outline: core %.2f x %.2f um, cells %.0f um2, memories %.0f um2" \
    $core_width $core_height $cell_area $macro_area]

# Memory instances by master
proc memories_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc memory_named {instances pattern} {
    foreach inst $instances {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 102 "no memory instance matches $pattern"
}

# Places a memory with its lower left corner at x, y in the core (um). Every
# memory has its pins on its west edge, so MY turns them to face east.
proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Bottom edge of a memory flush with the top of the core. Placement snaps the pins
# to their tracks, which can lift a memory by up to one M4 pitch, so we start a
# little lower, on a row.
proc north_y {height} {
    return [expr {floor(($::core_height - $height - 0.05) / $::row_height) * $::row_height}]
}

set banks [memories_of fakeram_256x64]
set fused [memories_of fakeram7_64x256]
set work [memories_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $fused] != 2 || [llength $work] != 1} {
    utl::error FLW 103 "expected 4 banks, 2 fused buffers and 1 working memory"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set fused_master [[lindex $fused 0] getMaster]
set fused_width [microns [$fused_master getWidth]]
set fused_height [microns [$fused_master getHeight]]
set work_master [[lindex $work 0] getMaster]
set work_width [microns [$work_master getWidth]]
set work_height [microns [$work_master getHeight]]

# Input banks
# Two columns on the west edge, sounding banks north and Type II banks south. The
# outer column faces east and the inner one west, so that ingest and fusion share
# the channel between their pin edges.
set pin_channel 10.0
set halo 2.0
set inner_x [expr {$bank_width + 2 * $pin_channel + $halo}]
place_memory [memory_named $banks *srs*bank0*] 0 [north_y $bank_height] MY
place_memory [memory_named $banks *csi*bank0*] 0 0 MY
place_memory [memory_named $banks *srs*bank1*] $inner_x [north_y $bank_height] R0
place_memory [memory_named $banks *csi*bank1*] $inner_x 0 R0

# Fused buffers
# Stacked with the inner bank column and facing east, towards the column
# registers and the lanes. The gap to the banks lies inside both halos, so no
# short rows are left there. The two buffers stand 2.16 um apart, inside both
# halos as well: abutted, the first pass left an M4 spacing fault where a pin
# wire of the upper one ran along the obstruction of the lower one (run
# signoff-1).
set fused_x [expr {$inner_x + $bank_width + 3.0}]
set fused_gap 2.16
set fused_y [expr {($core_height - 2 * $fused_height - $fused_gap) / 2}]
place_memory [memory_named $fused *fused0*] $fused_x [expr {$fused_y + $fused_height + $fused_gap}] MY
place_memory [memory_named $fused *fused1*] $fused_x $fused_y MY

# Working memory
# North-east, beside the inversion unit, with its pins facing the logic to the west.
set work_x [expr {round(0.75 * $core_width)}]
place_memory [lindex $work 0] $work_x [north_y $work_height] R0

# Keep-outs
# Rows stop 2 um short of every memory. A 10 um channel in front of each pin edge
# is held to 40% of cells, leaving room for the hold buffers of the memory inputs.
set channel_density 40
foreach inst [concat $banks $fused $work] {
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    set y1 [expr {[microns [$box yMin]] - $halo}]
    set y2 [expr {[microns [$box yMax]] + $halo}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $pin_channel}] $y2]
    } else {
        set region [list [expr {$x1 - $halo - $pin_channel}] $y1 [expr {$x1 - $halo}] $y2]
    }
    create_blockage -region $region -max_density $channel_density
}

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pins
# Streams in on the west, sounding above Type II, precoder output on the east, ring
# and scan on the south. The clock and its reset stand at the south-west corner,
# just east of the outer bank column. Side pins use M6, south pins M5.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set half [expr {$die_height / 2}]
set_io_pin_constraint -region left:[expr {$half + 2}]-[expr {$die_height - 2}] \
    -pin_names [concat srs_valid srs_ready srs_last [get_ports srs_data*]]
set_io_pin_constraint -region left:2-[expr {$half - 2}] \
    -pin_names [concat csi_valid csi_ready csi_last [get_ports csi_data*]]
set_io_pin_constraint -region right:2-[expr {$die_height - 2}] \
    -pin_names [concat prec_valid prec_ready prec_last [get_ports prec_data*] [get_ports prec_exponent*]]
set_io_pin_constraint -region bottom:[expr {0.30 * $die_width}]-[expr {0.45 * $die_width}] \
    -pin_names [concat scan_en scan_mode [get_ports scan_in*] [get_ports scan_out*]]
set_io_pin_constraint -region bottom:[expr {0.50 * $die_width}]-[expr {0.70 * $die_width}] \
    -pin_names [concat ring_clk ring_rst_n ring_in_frame ring_out_frame [get_ports ring_in_data*] [get_ports ring_out_data*]]
# The clock and reset pins are one minimum width wide and centred on an M5
# track. A pin two widths wide, or off the tracks, breaks the kit's width rules
# for M5 (an even multiple of the minimum width is not allowed).
proc m5_track_near {x} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set target [expr {round($x * [$block getDbUnitsPerMicron])}]
    set nearest ""
    foreach track [$grid getGridX] {
        if {$nearest eq "" || abs($track - $target) < abs($nearest - $target)} {
            set nearest $track
        }
    }
    return [microns $nearest]
}

set clock_x [expr {$core_x + $bank_width + $halo + 1.0}]
set m5_width [microns [[[ord::get_db_tech] findLayer M5] getWidth]]
place_pin -pin_name core_clk -layer M5 -location [list [m5_track_near $clock_x] 0.1] \
    -pin_size [list $m5_width 0.2]
place_pin -pin_name core_rst_n -layer M5 -location [list [m5_track_near [expr {$clock_x + 1.0}]] 0.1] \
    -pin_size [list $m5_width 0.2]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 0.384

# Power grid
source flow/pdn.tcl

# Spare cells (flow/spares.tcl)
source flow/spares.tcl
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

write_db $pnr_dir/2_floorplan.odb
utl::report [format "Floorplan: starting utilization %.1f%% without spares, %.1f%% with %.1f um2 of spares" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}] $spare_area]
