# Spoils a stitched database for the floorplan check: the ends of chains 6 and 7
# trade ports, so each port ends a chain of the other clock domain.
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

set port6 [$block findBTerm {scan_out[6]}]
set port7 [$block findBTerm {scan_out[7]}]
set net6 [$port6 getNet]
set net7 [$port7 getNet]
$port6 disconnect
$port7 disconnect
$port6 connect $net7
$port7 connect $net6

write_db $::env(SPOIL_OUT)
