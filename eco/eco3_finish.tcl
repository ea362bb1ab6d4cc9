# Finishing stage of ECO 3: final database and DEF, netlist, GDS and
# parasitics of the routed ECO layout. Release 2.0's fill stays in place, so
# no fill is placed again.

source flow/setup.tcl
use_flavours {R L SL}
read_corners {SS FF}
read_layout $::env(ECO3_ROUTED)
global_connect
check_placement -verbose

set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Final views
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $pnr_dir/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and merges the cells' own
# layouts. The memories have no layout, so they stay empty cells.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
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

set cell_layouts {}
foreach flavour $flavours {
    lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=mmse_precoder \
    -rd in_def=$pnr_dir/6_final.def \
    -rd in_files=[join $cell_layouts " "] \
    -rd seal_file= \
    -rd out_file=$pnr_dir/6_final.gds \
    -rd tech_file=$tech_file \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# GDS without dates
# def2stream.py saves with KLayout's default options, which stamp the time
# into BGNLIB and every BGNSTR, so two builds of one layout differed in those
# alone. Saved again without dates, a rebuilt GDS equals the last byte for byte.
exec klayout -zz -rd in_file=$pnr_dir/6_final.gds -rd out_file=$pnr_dir/6_final_undated.gds \
    -r flow/gds_undated.py >@ stdout 2>@ stderr
file rename -force $pnr_dir/6_final_undated.gds $pnr_dir/6_final.gds

# Parasitics
# The platform's rules give one extraction, used for both corners. The cuts get
# their resistance only now, after the final database is written.
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_final.spef
