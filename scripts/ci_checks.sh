#!/usr/bin/env bash
# Every check of a landing, in order; prints one line a check and a count.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
mkdir -p build/ci
passed=0
failed=0
failed_names=()

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# A check of our own must fail on its bad input, and for the reason planted
# there: the command must exit non-zero and print the expected line.
fails_with() {
  local expected=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "expected a failure, the check passed"
    return 1
  fi
  echo "$output"
  grep -q -- "$expected" <<< "$output"
}

signoff_function() {
  signoff run signoff/mmse_precoder.toml --only lock,design,bench,coverage,mutants,faults \
    --out build/signoff/ci_function -j "$THREADS"
}

signoff_early() {
  signoff run signoff/mmse_precoder.toml --early build/pnr/3_place.odb \
    --out build/signoff/ci_early -j "$THREADS"
}

cases_rebuilt() {
  python3 model/make_cases.py > build/ci/make_cases.txt &&
    git diff --exit-code --stat -- tests/cases
}

# Function: model, cases, bench, coverage and mutants
check model_tests python3 model/test_model.py
check cases_rebuilt cases_rebuilt
check signoff_function signoff_function
check reset_xcheck scripts/reset_xcheck.sh
check reset_xcheck_bad_input fails_with 'XCHECK FAIL' scripts/reset_xcheck.sh tests/cases/xcheck_bad/mmse_precoder.sv

# Unit benches, short runs
check unit_fma tests/unit/fma/run.sh 20000 7
check unit_inversion tests/unit/inversion/run.sh 5
check unit_lanes python3 tests/unit/lanes/run_lanes.py
check unit_integration make -C tests/unit/integration
check bench_invariants tests/unit/invariants/run.sh

# ECO 1: the patched copy's bench in the ECO's own configuration
check eco_bench make eco_bench THREADS="$THREADS"
# The ECO route's marker count: a clean report passes, one marker fails
check eco_markers tclsh eco/route_markers.tcl tests/cases/eco_markers/clean.rpt
check eco_markers_bad_input fails_with 'left 1 markers' tclsh eco/route_markers.tcl tests/cases/eco_markers/one_marker.rpt
# ECO 2: the LEF twins of swapped cells, and the leakage table on good and worse tables
check lef_flavours python3 eco/lef_flavours.py --swaps tests/cases/lef_flavours/swaps.txt --lef R=tests/cases/lef_flavours/cells_R.lef --lef L=tests/cases/lef_flavours/cells_L.lef --lef SL=tests/cases/lef_flavours/cells_SL.lef
check lef_flavours_bad_input fails_with 'NAND2xp5 pin B port 1 layer M1 shape 1: R has RECT 0.09 0.09 0.108 0.18, L has RECT 0.09 0.108 0.108 0.198' python3 eco/lef_flavours.py --swaps tests/cases/lef_flavours/swaps.txt --lef R=tests/cases/lef_flavours/cells_R.lef --lef L=tests/cases/lef_flavours/cells_L_pin_moved.lef --lef SL=tests/cases/lef_flavours/cells_SL.lef
check eco2_leakage_table python3 eco/eco2_leakage_table.py tests/cases/eco2_leakage/good --min-cut 50
check eco2_leakage_table_bad_input fails_with 'leaks more than release 1.1 at SS' python3 eco/eco2_leakage_table.py tests/cases/eco2_leakage/worse_at_ss --min-cut 50

# Flow through placement at full size, then early sign-off and floorplan targets
check flow_place make place THREADS="$THREADS"
check signoff_early signoff_early
check floorplan_targets make check_floorplan
check floorplan_targets_bad_input fails_with 'its pins must face east' make check_floorplan_bad

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed checks: ${failed_names[*]}"
  exit 1
fi
