# Share of SLVT cells in the final layout

set max_share [expr {[info exists ::env(MAX_SLVT_PCT)] ? $::env(MAX_SLVT_PCT) : 25}]

source flow/setup.tcl
use_flavours {R L SL}
if {![file exists $pnr_dir/6_final.odb]} {
    puts "FAIL no $pnr_dir/6_final.odb"
    exit 1
}
read_layout $pnr_dir/6_final.odb

# Taps, fillers and decaps are not counted.
set cells 0
set mix [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr mix $flavour
    }
}
if {$cells == 0} {
    puts "FAIL no cells"
    exit 1
}
set slvt [dict get $mix SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.2f%% (RVT %d, LVT %d)" $slvt $cells $share [dict get $mix R] [dict get $mix L]]
if {$share > $max_share} {
    puts [format "FAIL SLVT share %.2f%% over %s%%" $share $max_share]
    exit 1
}
puts "PASS SLVT share"
