# Spoils a placed database for the floorplan check: the core_clk pin is drawn
# two M5 widths wide, 21.856 to 21.904 um, as the floorplan once placed it. The
# check must fail on it.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y_low [$box yMin]
set y_high [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 21856 $y_low 21904 $y_high

write_db $::env(SPOIL_OUT)
