# Leakage of the final layout at one corner, by threshold flavour
# Usage: CORNER=TT|SS|FF openroad -exit scripts/leakage.tcl

source flow/setup.tcl
use_flavours {R L SL}
set corner $::env(CORNER)
set odb $pnr_dir/6_final.odb
if {![file exists $odb]} {
    puts "LEAKAGE FAIL no $odb"
    exit 1
}
read_corner $corner
read_layout $odb
read_sdc constraints/func.sdc

# Leakage does not depend on activity, so the default activity serves.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set count [dict create]
set sum [dict create]
set total 0.0
set cells 0
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    if {[[$db_inst getMaster] isBlock]} {
        set group memory
    } elseif {[string match spare_* [$db_inst getName]]} {
        set group spare
    } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> group]} {
        puts "LEAKAGE FAIL no flavour in $master"
        exit 1
    }
    set leak [lindex [sta::instance_power $inst $scene] 2]
    dict incr count $group
    if {![dict exists $sum $group]} {
        dict set sum $group 0.0
    }
    dict set sum $group [expr {[dict get $sum $group] + $leak}]
    set total [expr {$total + $leak}]
    incr cells
}

foreach group {memory R L SL spare} {
    if {![dict exists $count $group]} continue
    puts [format "LEAKAGE %s %-6s %6d cells %10.2f uW" $corner $group [dict get $count $group] [expr {[dict get $sum $group] * 1e6}]]
}
puts [format "LEAKAGE %s total %.2f uW over %d cells" $corner [expr {$total * 1e6}] $cells]
