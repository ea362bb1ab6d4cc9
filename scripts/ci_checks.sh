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
check unit_power_up tests/unit/power_up/run.sh

# The abstract's size and pins against release 1.1's: a good pair passes, each change fails
check lef_pins python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_good.lef
check lef_pins_replaced python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_clock_narrowed.lef --replaced core_clk 'M5 21.888 0 21.912 0.2'
check lef_pins_unreplaced_bad_input fails_with 'pin core_clk port 1 M5 shape 1: reference has RECT 21.856 0 21.904 0.2, built has RECT 21.888 0 21.912 0.2' python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_clock_narrowed.lef
check lef_pins_replaced_wrong_bad_input fails_with 'pin core_clk port 1 M5 shape 1: reference has RECT 21.9 0 21.924 0.2, built has RECT 21.888 0 21.912 0.2' python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_clock_narrowed.lef --replaced core_clk 'M5 21.9 0 21.924 0.2'
check lef_pins_moved_bad_input fails_with 'pin csi_data\[0\] port 1 M6 shape 1: reference has RECT 0 42.816 0.069 42.848, built has RECT 0 42.88 0.069 42.912' python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_pin_moved.lef
check lef_pins_layer_bad_input fails_with 'pin core_clk port 1 layer: reference has M5, built has M7' python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_layer_changed.lef
check lef_pins_size_bad_input fails_with 'SIZE: reference has 208.872 by 140.67, built has 208.872 by 140.94' python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_size_changed.lef
check lef_pins_unparsed_bad_input fails_with "built_unparsed_line.lef:34: cannot parse 'RECT 208.803 26.304 208.872 ;' in PIN prec_data\[0\]" python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_unparsed_line.lef

# GDS comparison: dates alone pass, every other change fails
check gds_cases python3 tests/cases/gds_compare/make_cases.py build/ci/gds_cases
check gds_compare_same python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/reference.gds
check gds_compare_dates python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/rewritten.gds
check gds_compare_structure_order_bad_input fails_with 'GDS DIFFERS: structure order' python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/structure_order.gds
check gds_compare_shape_order_bad_input fails_with 'INVx1_TEST: same elements in another order' python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/shape_order.gds
check gds_compare_shape_moved_bad_input fails_with 'INVx1_TEST: content differs' python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/shape_moved.gds
check gds_compare_truncated_bad_input fails_with 'GDS FAIL: build/ci/gds_cases/truncated.gds: file ends at byte 1063' python3 scripts/gds_compare.py build/ci/gds_cases/reference.gds build/ci/gds_cases/truncated.gds

# Gaps at short edges: the good layout passes, each planted gap fails
check short_edge_cases python3 tests/cases/short_edge_gaps/make_cases.py build/ci/short_edge_cases
check short_edge_gaps_good python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/good.gds
check short_edge_m1_tip_side_bad_input fails_with 'M1.S.2 tip to side 25 nm: 20.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m1_tip_side.gds
check short_edge_m2_tips_bad_input fails_with 'M2.S.4 tip to tip 31 nm: 27.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m2_tips.gds
check short_edge_m3_wide_tips_bad_input fails_with 'M3.S.3 tip to tip 27 nm: 25.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m3_wide_tips.gds
check short_edge_m5_tips_bad_input fails_with 'M5.S.2-S.3 line end to line end 40 nm, own and next tracks: 32.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m5_tips.gds
check short_edge_m7_next_track_bad_input fails_with 'M7.S.2-S.3 line end to line end 40 nm, own and next tracks: 30.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m7_next_track.gds
check short_edge_m3_pad_side_bad_input fails_with 'M3.S.2 tip to side 25 nm: 21.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m3_pad_side.gds
check short_edge_m1_pad_out_of_pin_bad_input fails_with 'M1.S.2 tip to side 25 nm: 18.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m1_pad_out_of_pin.gds
check short_edge_m1_tip_to_cell_bad_input fails_with 'M1.S.4 tip to tip 31 nm: 25.0 nm' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/m1_tip_to_cell.gds
check short_edge_empty_bad_input fails_with 'has no shape on M1 to M7' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/empty.gds
check short_edge_missing_bad_input fails_with 'SHORT EDGE GAPS FAIL no GDS at' python3 scripts/short_edge_gaps.py build/ci/short_edge_cases/missing.gds

# Flow through placement at full size, then early sign-off and floorplan targets
check flow_place make place THREADS="$THREADS"
check signoff_early signoff_early
check floorplan_targets make check_floorplan
check floorplan_targets_bad_input fails_with 'its pins must face east' make check_floorplan_bad
check floorplan_pin_bad_input fails_with 'pin core_clk: M5 shape 0.048 um wide, not an odd multiple of the minimum width 0.024 um' make check_floorplan_bad_pin
check floorplan_scan_bad_input fails_with 'chain 6 has 1[0-9]* flops off core_clk' make check_floorplan_bad_scan
check floorplan_chains_bad_input fails_with 'scan_stitch.tcl stitches {core_clk 6 ring_clk 2}, not {core_clk 7 ring_clk 1}' make check_floorplan_bad_flow_chains
check floorplan_restitch_bad_input fails_with 'cts.tcl stitches {core_clk 6 ring_clk 1} again' make check_floorplan_bad_flow_restitch
check floorplan_layers_bad_input fails_with 'droute.tcl routes signals on M2 to M8, outside M1 to M7' make check_floorplan_bad_flow_layers

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed checks: ${failed_names[*]}"
  exit 1
fi
