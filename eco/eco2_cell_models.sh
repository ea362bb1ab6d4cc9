#!/bin/bash
# Verilog models of the R, L and SL cells for the scan shift simulation
set -euo pipefail

work=$PNR/scan_shift_sim
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf $work
mkdir -p $work/liberty
for flavour in RVT LVT SLVT; do
    for group in AO OA SIMPLE; do
        zcat $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz > $work/liberty/${group}_${flavour}.lib
    done
    zcat $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz > $work/liberty/INVBUF_${flavour}.lib
    cp $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib $work/liberty/SEQ_${flavour}.lib
done
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $work/liberty/*.lib; write_verilog -noattr $work/cells.v"
grep -q '^module INVx1_ASAP7_75t_R' $work/cells.v
