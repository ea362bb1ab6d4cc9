# ECO 2 final views: database, DEF, netlist, GDS and parasitics
# The swaps change masters only, so there is no fill or routing step here.

source flow/setup.tcl
source eco/eco2_cells.tcl
set flavours {R L SL}
read_db $pnr_dir/5_swapped.odb
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    utl::error FLW 250 "ECO 2: $pnr_dir/5_swapped.odb holds no R library"
}

file copy -force $pnr_dir/5_swapped.odb $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
set physical TAPCELL_ASAP7_75t_L
foreach flavour $flavours {
    lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $physical $pnr_dir/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and merges the cells'
# layouts of all three flavours.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set cell_layouts {}
foreach flavour $flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach master $macro_masters {
    lappend lef_files $platform_dir/lef/$master.lef
}
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
foreach file $lef_files {
    append lef_entries "<lef-files>$file</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set tech_file $pnr_dir/klayout.lyt
set output [open $tech_file w]
puts -nonewline $output $technology
close $output

set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=mmse_precoder \
    -rd in_def=$pnr_dir/6_final.def \
    -rd in_files=[join $cell_layouts " "] \
    -rd seal_file= \
    -rd out_file=$pnr_dir/6_final.gds \
    -rd tech_file=$tech_file \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics
# The same rules as the release's finishing stage, after the database is
# written, since the extractor reorders the wires.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
