# Cell outlines of the ECO 2 layout by flavour, for eco/eco2_picture.py

source flow/setup.tcl
source eco/eco2_cells.tcl
set flavours {R L SL}
read_db $pnr_dir/6_final.odb
read_corner TT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set groups [cell_groups]

set block [ord::get_db_block]
set boxes [open $pnr_dir/reports/vt_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set group [dict get $groups [$inst getName]]
    if {$group eq "physical"} continue
    if {$group eq "memory"} {
        set kind memory
    } elseif {$group in {clock_buffer clock_gate clock_load}} {
        set kind clock
    } else {
        set kind [flavour_of [[$inst getMaster] getName]]
    }
    set box [$inst getBBox]
    puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
