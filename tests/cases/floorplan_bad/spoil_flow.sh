#!/bin/sh
# Spoils a copy of flow/ for the floorplan check. Usage: spoil_flow.sh chains|restitch|layers OUT
# chains: the scan stage asks for six core chains and two ring chains
# restitch: the tree stage stitches six core chains again
# layers: detailed routing may use M8 for signals
set -eu
kind=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
cp flow/*.tcl "$out/"
case $kind in
  chains) sed -i 's/^set chains_per_domain {core_clk 7 ring_clk 1}$/set chains_per_domain {core_clk 6 ring_clk 2}/' "$out/scan_stitch.tcl" ;;
  restitch) sed -i 's/^restitch_scan_chains {core_clk 7 ring_clk 1} 6$/restitch_scan_chains {core_clk 6 ring_clk 1} 6/' "$out/cts.tcl" ;;
  layers) sed -i 's/^set_routing_layers -signal M2-M7 -clock M4-M7$/set_routing_layers -signal M2-M8 -clock M4-M7/' "$out/droute.tcl" ;;
  *) echo "unknown spoil $kind"; exit 1 ;;
esac
if diff -rq flow "$out" | grep -q .; then
  exit 0
fi
echo "spoil $kind changed nothing"
exit 1
