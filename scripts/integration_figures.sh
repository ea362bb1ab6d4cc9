#!/usr/bin/env bash
# Figures of the integration notes, from one build folder
# Usage: scripts/integration_figures.sh BUILD [WORK]
# SIGNOFF_DIR, if set, names the sign-off output folder of the layout in
# BUILD/pnr (default BUILD/signoff/mmse_precoder).
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 BUILD [WORK]" >&2
  exit 2
fi
if [ ! -d "$1" ]; then
  echo "FAIL no build folder $1"
  exit 1
fi
build=$(cd "$1" && pwd)
work=${2:-$(mktemp -d -t integration_figures.XXXXXX)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PNR=$build/pnr
THREADS=${THREADS:-4}
OPENROAD=(openroad -no_init -no_splash -threads "$THREADS" -exit)
figures=$work/figures.txt
: > "$figures"
shown=0

# Figures as they come
show() {
  local count
  count=$(wc -l < "$figures")
  if [ "$count" -gt "$shown" ]; then
    tail -n +$((shown + 1)) "$figures"
  fi
  shown=$count
}

# One step, its figures to the figures file and the rest to its log
# A step that stops without naming what it could not read gets a FAIL line of
# its own, so that a crash never passes for a step with nothing to report.
step() {
  local name=$1
  shift
  local before
  before=$(grep -c '^FAIL' "$figures")
  if ! "$@" > "$work/$name.log" 2>&1; then
    if [ "$(grep -c '^FAIL' "$figures")" -eq "$before" ]; then
      echo "FAIL $name stopped, see $work/$name.log" >> "$figures"
    fi
  fi
  show
}

echo "build $build"
echo "work $work"
for file in 6_final.odb 6_final.def 6_final.v 6_final.spef; do
  if [ ! -f "$PNR/$file" ]; then
    echo "FAIL layout: no $PNR/$file" >> "$figures"
  fi
done
show

# Run name, from the first line of the abstract LEF
run=$(sed -n '1s/^# .* run \([^ :]*\):.*/\1/p' "$PNR/views/mmse_precoder.lef" 2>/dev/null)
if [ -z "$run" ]; then
  echo "FAIL run: no run named in $PNR/views/mmse_precoder.lef" >> "$figures"
  run=unnamed
fi
echo "run $run" >> "$figures"
show

# Pins, grid and routing layers
step geometry env FIGURES="$figures" "${OPENROAD[@]}" scripts/integration_figures_geometry.tcl

# Arcs as the Liberty models see them
for corner in SS FF; do
  step "arcs_$corner" env FIGURES="$figures" CORNER=$corner "${OPENROAD[@]}" scripts/integration_figures_arcs.tcl
done
step views tclsh scripts/integration_figures_views.tcl "$PNR/views" "$figures"

# Port slacks under the mode's SDC, with its reference registers
for mode in func shift; do
  for corner in SS FF; do
    step "ports_${mode}_$corner" env MODE=$mode CORNER=$corner REFERENCE_OUT="$work/${mode}_$corner.references" \
      PORT_SLACKS="$work/${mode}_$corner.slacks" "${OPENROAD[@]}" scripts/integration_figures_ports.tcl
  done
done

# Port slacks under the integration SDC
for mode in func shift; do
  sdc=$work/mmse_precoder_$mode.sdc
  step "sdc_$mode" tclsh scripts/handoff_sdc.tcl $mode "$run" \
    "$work/${mode}_SS.references" "$work/${mode}_FF.references" "$sdc"
  for corner in SS FF; do
    step "integration_${mode}_$corner" env SDC="$sdc" CORNER=$corner PORT_SLACKS="$work/integration_${mode}_$corner.slacks" \
      "${OPENROAD[@]}" scripts/integration_figures_ports.tcl
  done
done

# Own clock tree check on the same layout
# The check exits 1 on a miss, which is a figure here and no failure of the
# step, so the reports step reads its verdict from the text.
for corner in SS FF; do
  step "clock_tree_$corner" bash -c "CORNER=$corner openroad -no_init -no_splash -threads $THREADS -exit \
    scripts/clock_tree_check.tcl > '$work/clock_tree_$corner.txt' 2>&1; true"
done

# Sign-off report and own checks
step reports tclsh scripts/integration_figures_reports.tcl "$build" "$work" "$figures"

failures=$(grep -c '^FAIL' "$figures")
if [ "$failures" -gt 0 ]; then
  echo "FAIL $failures readings could not be made"
  exit 1
fi
echo "PASS every figure read"
