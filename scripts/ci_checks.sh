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

# ECO 3's patched copy: its bench, the model's tests and the ring's unit bench
check eco3_bench make eco3_bench THREADS="$THREADS"
check eco3_model_tests python3 build/eco3/src/model/test_model.py
check eco3_unit_ring make -C build/eco3/src/tests/unit/integration ring

# Net comparison of two DEF files: spacing alone passes, a changed route fails
check def_nets_same python3 eco/def_nets_diff.py tests/cases/def_nets/before.def tests/cases/def_nets/after_same.def
check def_nets_listed python3 eco/def_nets_diff.py tests/cases/def_nets/before.def tests/cases/def_nets/after_rerouted.def --expect tests/cases/def_nets/expected.txt
check def_nets_rerouted_bad_input fails_with 'n_out.*differs.*NOT LISTED' python3 eco/def_nets_diff.py tests/cases/def_nets/before.def tests/cases/def_nets/after_rerouted.def
check drc_markers_same python3 eco/drc_markers_diff.py tests/cases/drc_markers/baseline.rpt tests/cases/drc_markers/after_same.rpt
check drc_markers_new_bad_input fails_with 'Metal Spacing on M2 at (120010, 40449, 120028, 40451).*: new' python3 eco/drc_markers_diff.py tests/cases/drc_markers/baseline.rpt tests/cases/drc_markers/after_new.rpt
check drc_markers_unparsed_bad_input fails_with "after_unparsed.rpt:9: cannot parse 'bbox = (120.01, 40.449) to" python3 eco/drc_markers_diff.py tests/cases/drc_markers/baseline.rpt tests/cases/drc_markers/after_unparsed.rpt
check def_nets_unclosed_bad_input fails_with "after_unclosed.def:19: net n_ab has no closing ';'" python3 eco/def_nets_diff.py tests/cases/def_nets/before.def tests/cases/def_nets/after_unclosed.def

# The abstract's size and pins against release 1.1's: a good pair passes, each change fails
check lef_pins python3 scripts/lef_pins_check.py tests/cases/lef_pins/reference.lef tests/cases/lef_pins/built_good.lef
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

# Flow through placement at full size, then early sign-off and floorplan targets
check flow_place make place THREADS="$THREADS"
check signoff_early signoff_early
check floorplan_targets make check_floorplan
check floorplan_targets_bad_input fails_with 'its pins must face east' make check_floorplan_bad

# ECO 3's dry run stops on a change that names a pin the layout lacks
check eco3_dry_run_bad_input fails_with 'ECO3 DRY RUN FAIL no instance u_ring/u_node/_9999_' \
  env ECO3_CHANGE=tests/cases/eco3_bad/change_missing_pin.tcl ECO3_START=build/pnr/3_place.odb ECO3_OUT=build/ci/eco3_dry_run \
  openroad -no_init -no_splash -exit eco/eco3_map.tcl

echo "ci: $passed passed, $failed failed"
if ((failed)); then
  echo "ci: failed checks: ${failed_names[*]}"
  exit 1
fi
