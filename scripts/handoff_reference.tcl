# Registers nearest the mean clock arrival of one mode at one corner

source flow/setup.tcl
set corner $::env(CORNER)
set source_sdc constraints/$::env(MODE).sdc

use_flavours {R L SL}
read_corner $corner
read_layout $pnr_dir/6_final.odb
read_spef $pnr_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $source_sdc

set channel [open $source_sdc]
set clocks [regexp -all -inline -line {^set \w+ \[at_mean_arrival (\w+)\]$} [read $channel]]
close $channel
if {![llength $clocks]} {
    utl::error FLW 301 "$source_sdc sets no port budget from at_mean_arrival"
}

set output [open $::env(REFERENCE_OUT) w]
foreach {line clock} $clocks {
    set pin [get_full_name [dict get [at_mean_arrival $clock] -reference_pin]]
    set mean [format %.1f [mean_clock_arrival $clock]]
    puts $output [list $clock $pin $mean]
    puts "$corner $clock: mean arrival $mean ps, nearest register $pin"
}
close $output
