#!/bin/sh
# Power-up bench: run core_reset of the top-level testbench from the state in power_up_tb.sv
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${POWER_UP_BUILD:-$root/build/unit_power_up}
mkdir -p "$build"
cd "$root"

python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' > "$build/files.txt"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module power_up_tb -Mdir "$build/obj" \
  tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  $(cat "$build/files.txt") tests/unit/power_up/power_up_tb.sv > "$build/verilator.log" 2>&1 \
  || { tail -n 20 "$build/verilator.log"; echo "POWER UP FAIL: the bench did not build"; exit 1; }

log="$build/core_reset.log"
timeout 300 "$build/obj/Vpower_up_tb" +test=core_reset +period_ns=0.889 > "$log" 2>&1 || true
grep "error" "$log" | head -n 3 || true
if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
  echo "POWER UP PASS"
else
  echo "POWER UP FAIL: $(grep 'BENCH FAIL\|%Error' "$log" | head -n 1)"
  exit 1
fi
