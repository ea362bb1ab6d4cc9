# Setup and hold slack of every port at one corner

# Constraints
# Without SDC the mode's own SDC is read, which also writes the mode's reference
# registers as the hand-off does. With SDC that file is read, e.g. an
# integration SDC.
if {[info exists ::env(SDC)]} {
    source flow/setup.tcl
    use_flavours {R L SL}
    read_corner $::env(CORNER)
    read_layout $pnr_dir/6_final.odb
    read_spef $pnr_dir/6_final.spef
    read_sdc $::env(SDC)
} else {
    source scripts/handoff_reference.tcl
}
set_propagated_clock [all_clocks]

set output [open $::env(PORT_SLACKS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $output [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $output
