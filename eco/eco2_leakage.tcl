# Leakage and threshold-voltage mix by cell group, at one corner

source flow/setup.tcl
source eco/eco2_cells.tcl
set corner $::env(CORNER)
set odb $::env(LEAKAGE_ODB)
set out $::env(LEAKAGE_OUT)
if {![file exists $odb]} {
    puts "LEAKAGE FAIL no $odb"
    exit 1
}

read_eco2_layout $odb
read_corner $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set groups [cell_groups]

# Bound of a swap-only recovery
# With LEAKAGE_BOUND set, every cell outside the clock tree and the memories
# takes its R twin first, whatever the timing.
if {[info exists ::env(LEAKAGE_BOUND)]} {
    set block [ord::get_db_block]
    dict for {name group} $groups {
        if {$group ni {logic hold_buffer register port_register}} continue
        set inst [$block findInst $name]
        set twin [[ord::get_db] findMaster [twin_name [[$inst getMaster] getName] R]]
        if {$twin eq "NULL"} {
            puts "LEAKAGE FAIL no R twin of [[$inst getMaster] getName]"
            exit 1
        }
        $inst swapMaster $twin
    }
}

# Leakage of every cell
# Leakage does not depend on the activity, so the default activity serves.
set leakage [dict create]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict get $groups $name] eq "physical"} continue
    dict set leakage $name [lindex [sta::instance_power $inst $scene] 2]
}

# Sums by group and flavour
set block [ord::get_db_block]
set count [dict create]
set sum [dict create]
set total 0.0
dict for {name leak} $leakage {
    set group [dict get $groups $name]
    set flavour [flavour_of [[[$block findInst $name] getMaster] getName]]
    if {$flavour eq ""} {
        set flavour macro
    }
    if {![dict exists $sum $group,$flavour]} {
        dict set sum $group,$flavour 0.0
    }
    dict incr count $group,$flavour
    dict set sum $group,$flavour [expr {[dict get $sum $group,$flavour] + $leak}]
    set total [expr {$total + $leak}]
}

set report [open $out w]
puts $report "# leakage at $corner of $odb, from the Liberty of each cell's flavour (mW)"
puts $report [format "%-14s %-6s %8s %12s %7s" group flavour cells leakage_mw share]
foreach group {memory clock_buffer clock_gate clock_load register port_register hold_buffer logic} {
    foreach flavour {macro R L SL} {
        if {![dict exists $count $group,$flavour]} continue
        set value [dict get $sum $group,$flavour]
        puts $report [format "%-14s %-6s %8d %12.6f %6.2f%%" $group $flavour [dict get $count $group,$flavour] \
            [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
    }
}
puts $report [format "%-14s %-6s %8d %12.6f %6.2f%%" total "" [dict size $leakage] [expr {$total * 1e3}] 100.0]
close $report
puts [format "LEAKAGE %s %.6f mW over %d cells, table in %s" $corner [expr {$total * 1e3}] [dict size $leakage] $out]
