#!/bin/bash
# Scan shift simulation of a netlist (default: the final one) in Verilator
set -euo pipefail

netlist=${1:-$PNR/6_final.v}
work=$PNR/scan_shift_sim
mkdir -p $work

# Cell models from the kit's Liberty, of every flavour that a layout can hold
# Models written before the flavour stage lack the RVT cells, so they are made again.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
if ! grep -q '^module INVx1_ASAP7_75t_R' $work/cells.v 2>/dev/null; then
    rm -f $work/*.lib $work/cells.v
    for flavour in RVT LVT SLVT; do
        for group in AO OA SIMPLE; do
            zcat $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz > $work/${group}_${flavour}.lib
        done
        zcat $lib_dir/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz > $work/INVBUF_${flavour}.lib
        cp $lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib $work/SEQ_${flavour}.lib
    done
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $work/*.lib; write_verilog -noattr $work/cells.v"
fi

# The kit's Liberty gives the clock gate a state table that yosys does not read
# into a model, so the gate's model is the project's own (tb/models), and it
# stands for each flavour that the timing ECO stage can give the gate.
for flavour in R SL; do
    sed "s/ICGx2_ASAP7_75t_L\b/ICGx2_ASAP7_75t_$flavour/" tb/models/ICGx2_ASAP7_75t_L.sv > $work/ICGx2_ASAP7_75t_$flavour.sv
done

scan_flops=$(grep -c '^ *SDFH' $netlist)
rm -rf $work/obj
verilator --binary --timing --build-jobs ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -O1 \
    --top-module scan_shift_sim -Mdir $work/obj -o scan_shift_sim \
    scripts/scan_shift_sim.sv $work/cells.v tb/models/*.sv $work/ICGx2_ASAP7_75t_R.sv $work/ICGx2_ASAP7_75t_SL.sv $netlist > $work/build.log 2>&1 \
    || { tail -20 $work/build.log; echo "SCAN FAIL the netlist does not build"; exit 1; }
$work/obj/scan_shift_sim +scan_flops=$scan_flops | tee $work/run.log
grep -q '^SCAN PASS' $work/run.log
