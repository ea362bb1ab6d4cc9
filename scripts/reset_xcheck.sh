#!/usr/bin/env bash
# Four-state reset check in Icarus. Usage: reset_xcheck.sh [TOP_FILE]
# With TOP_FILE, that file stands in for the RTL (used to see the check fail).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

if [ $# -ge 1 ]; then
  sources=("$1")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
models=(tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_L.sv)

# Yosys elaborates the SystemVerilog into plain Verilog processes, which Icarus
# runs with four-state values. No optimization runs, so unknowns survive.
yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} ${models[*]} --top mmse_precoder; hierarchy -top mmse_precoder; proc; bwmuxmap; write_verilog -noattr $out/design.v" \
  || { echo "XCHECK FAIL: elaboration failed, see $out/yosys.log"; exit 1; }

iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb tests/xcheck/reset_xcheck_tb.sv "$out/design.v" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; echo "XCHECK FAIL: compile failed"; exit 1; }

timeout 600 vvp -n "$out/sim" | tee "$out/sim.log"
grep -q '^XCHECK PASS$' "$out/sim.log"
