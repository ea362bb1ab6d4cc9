#!/bin/sh
# Top-level testbench with the internal invariant checks, every run of design.json on the RTL. Usage: run.sh [run name]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${INVARIANTS_BUILD:-$root/build/unit_invariants}
only=${1:-}
mkdir -p "$build"
cd "$root"

python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' > "$build/files.txt"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/runs.txt"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-assign unique --x-initial unique \
  --top-module mmse_invariants_tb -Mdir "$build/obj" \
  tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv \
  $(cat "$build/files.txt") tests/unit/invariants/mmse_invariants_tb.sv > "$build/verilator.log" 2>&1

failed=0
ran=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  ran=$((ran + 1))
  log="$build/$name.log"
  "$build/obj/Vmmse_invariants_tb" $plusargs +period_ns=0.889 > "$log" 2>&1 || true
  grep "invariant \|^checked:" "$log" | head -n 4 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|invariant \|%Error" "$log"; then
    echo "PASS  $name"
  else
    grep "error: " "$log" | grep -v "error: invariant " | head -n 2 || true
    echo "FAIL  $name: $(grep 'BENCH FAIL' "$log" | head -n 1)"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

if [ "$ran" -eq 0 ]; then
  echo "INVARIANTS FAIL: design.json has no run named $only"
  exit 1
fi

if [ "$failed" -ne 0 ]; then
  echo "INVARIANTS FAIL: $failed runs"
  exit 1
fi
echo "INVARIANTS PASS"
