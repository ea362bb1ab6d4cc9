# Hand-off views of the routed block: abstract LEF, and Liberty for one corner
# per session (VIEW_CORNER = SS or FF)

source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set run $::env(RUN_NAME)
set views_dir $pnr_dir/views
file mkdir $views_dir

use_flavours {R L SL}
read_corner $corner
read_layout $pnr_dir/6_final.odb

# Timing model
# write_timing_model would count the clock port's driving cell into every arc,
# and the SDC's output loads a second time into every output table, so the
# functional SDC is read without its drivers and the loads are taken off.
# A load set after the parasitics is not timed until they are read again, so
# the parasitics come last.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
set_load 0 [all_outputs]
read_spef $pnr_dir/6_final.spef

set liberty $views_dir/mmse_precoder_[string tolower $corner].lib
write_timing_model -library_name mmse_precoder_[string tolower $corner] $liberty

# Header lines
# The sign-off command compares the LEF with the committed one character for
# character, so its header names only what a rebuild from the same run repeats.
proc add_header {file line} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel $line
    puts -nonewline $channel $text
    close $channel
}

set generator "flow/views.tcl, OpenROAD [string trim [ord::openroad_version]]"
add_header $liberty "/* mmse_precoder at $corner from the layout of run $run: write_timing_model in $generator */"

if {$corner eq "SS"} {
    set lef $views_dir/mmse_precoder.lef
    write_abstract_lef -bloat_occupied_layers $lef
    add_header $lef "# mmse_precoder abstract from the layout of run $run: write_abstract_lef in $generator"
}
