# Urubamba-MMSE

Urubamba-MMSE is the multi-user MMSE precoder of a massive-MIMO baseband SoC.
For each subband of one 100 MHz, 64-antenna carrier it fuses the sounding
channel with the Type II eigenvectors, forms the Gram matrix of up to eight
users, inverts it with regularization in FP32, and streams out the precoder
weights W = H^H (H H^H + sigma2 I)^-1 in 16-bit block floating point. It is one
flat hard macro in ASAP7 at 1.125 GHz with seven SRAM macros, and the SoC
carries four of them.

![Placed design of revision C (run signoff-17), cells coloured by unit](runs/layout.png)

The picture is the placed design of revision C before the clock tree, drawn
by flow/picture.py from run signoff-17 at commit fcf0617. Runs signoff-19
and signoff-20 placed the block again after the clock and reset pins moved
by 20 nm, and their placement was not drawn; the routed picture of
signoff-20 is runs/revision_c_routed.png. The pink marks are the 97 clusters
of spare cells.

| Colour | RGB | What it marks |
|---|---|---|
| blue | #2e86de | lane engine (fusion, Gram and precoder passes on the MAC lanes), u_lanes |
| orange | #e67e22 | inversion unit, u_inversion |
| green | #27ae60 | sounding (SRS) ingest, u_srs_ingest |
| teal | #16a085 | CSI ingest, u_csi_ingest |
| purple | #8e44ad | register ring and its two crossings, u_ring |
| red | #c0392b | subband sequencer, u_sequencer |
| pink | #e84393 | spare cells, spare_* |
| grey | #95a5a6 | every other cell: clock tree, resets, hold buffers and top-level logic |
| dark slate | #34495e | SRAM macros |
| yellow hatch, thick frame | #f1c40f | placement keep-outs |
| black frame | #000000 | die outline |

## Targets

Revision C, at head, as measured by run signoff-20 (runs/revision_c_pins.rst):
the layout was built by `make views` at commit f07a639 and signed off with
`make signoff SIGNOFF_FLAGS=--record THREADS=12`, whose views and record are
in commit 97982a3. Sign-off says SIGNOFF PASS with 30 checks and every goal
is met, but **revision C is not signed off**: the own check of gaps at short
edges reads 11,789 gaps below the design rule manual's rules (signoff/pending).
Every other own check passes. Figures that rest on the typical-only SRAM
models are estimates. Release 2.0's figures (run signoff-14) stand beside
them.

| Target | Specification or goal | Revision C, run signoff-20 | Release 2.0, run signoff-14 |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0; goal +20 ps | +21.0 ps in func, +637.5 ps in shift | +21.0 ps, +651.7 ps |
| Hold at SS and FF | slack >= 0; goal +2.15 ps | +5.66 ps at FF, +16.0 ps at SS | +6.8 ps, +23.3 ps |
| Accumulator loops | slack >= 0 at SS and FF | setup +37.7 ps at worst at SS; hold +67.1 ps at worst at FF | +38.8 ps, +66.0 ps |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 (bench workload run) | 3,314 |
| Placed cells | about 50,000 | 63,294, of them 1,455 spares and 2,251 hold buffers | 63,820 |
| SLVT share | <= 25% of cells | 1,433 cells, 2.26% (RVT 43,156, LVT 18,705) | 1.91% |
| Outline | about 3:2 at 52% starting utilization | core 204.552 x 136.35 um, die 29,382.0 um2, 52.6% with spares | the same |
| Clock insertion | <= 350 ps | core_clk 277.2 to 343.3 ps at SS, 183.9 to 240.8 ps at FF; ring_clk 126.2 to 141.6 ps at SS (own check) | core_clk up to 345.5 ps at SS |
| Core-domain skew | <= 80 ps | 66.1 ps at SS, 57.0 ps at FF (own check) | 56.4 ps at SS |
| Port-register skew | 5% of the period (44.45 ps) | 37.8 ps at SS | 24.4 ps |
| Clock-pin slew at TT | <= 60 ps (sign-off's ASAP7 bar) | 34.9 ps | 41.3 ps |
| Signal slew | Liberty's 320 ps | worst 303.3 ps at SS | 299.3 ps |
| Routing | M1 to M7, M8 and M9 for power | no router marker, DRC and LVS passed (DRC reads a fifth of the die); 11,789 gaps at short edges (own check), a miss | no marker, DRC and LVS passed; M5.W.3 broken at the clock and reset pins, short edges not measured |
| Static IR drop | <= 3% per rail | 1.68% on VDD, 0.73% on VSS (estimate) | 2.21%, 0.75% |
| Leakage at TT (workload) | goal <= 1.0005 mW | 0.9959 mW (estimate) | 0.9926 mW |
| Power on the workload | goal <= 56.601 mW (release 1.1) | 56.15 mW (estimate) | 56.28 mW |

## Releases

**Revision C** is head: STATUS bits 1 (ERRORS) and 2 (REJECTED) in the RTL,
and a core_clk synchronizer of ring_rst_n that keeps the core from taking a
configuration transfer or a status word from the ring while it sees that pin
low, so that nothing left from the ring's power-up state reaches the core
(specification, "Revision C"). Its layout keeps revision B's outline,
memories and spare cells, and its pins but core_clk and core_rst_n, which
are now one M5 width (24 nm) wide on their nearest M5 tracks. Up to release
2.0 and in run signoff-18 they were 48 nm wide and broke the kit's M5.W.3
rule, which sign-off's DRC did not read. The M5 straps stand one track (48 nm)
east of their old place, so that the M3 pads of their via stacks keep 25 nm
from the wires beside them. Its tree stage takes out the tree builder's
balancing pads that bring a branch past the unpadded ones
(flow/clock_pads.tcl), and its timing ECO stage swaps the clock gates of the
latest branches to SLVT and repairs setup and hold by flavour swaps before
any size or buffer. Run signoff-20 ended SIGNOFF PASS with 30 checks and met
every goal; views/ and runs/signoff.csv are its own. Every own check but the
short-edge gaps passed (runs/revision_c_pins.rst). It is not signed off and
not a release.

ECO 3's patches and scripts, which add the same two STATUS bits to release
2.0's routed layout by spare cells, stay in eco/ outside the build and CI.
They run at commit a2701b7 (`make eco3_route`, `make eco3_signoff` and the
other eco3 targets there). Their best layout, run eco3-2, was never signed
off: sign-off's routing check and DRC read 22 and 7 spacing faults between
its new wires and held ones (runs/eco3_layout.rst). Release 2.1 was not made.

**Release 2.0** is commit 0fc7a6c with run signoff-15 (runs/release_2_0.rst),
SIGNOFF PASS with every own check. It is revision B: ECO 1 in the RTL, 97
clusters of spare cells, and ECO 2's swaps as a flow stage, on a new layout of
the same outline, pins and memories, with a clock tree that has no dummy
loads and cell mirroring that repeats. Its RTL can open the inputs with a
configuration that the ring never held when core_rst_n rises before the
ring's reset has acted (runs/revision_c.rst). Its clock and reset pins, like
those of releases 1.0 to 1.2, are 48 nm wide and break the kit's M5.W.3 rule,
and its gaps at short edges were never measured.

**Release 1.2** is commit 6a1b900 with run signoff-11 (runs/release_1_2.rst),
ECO 2's swaps on release 1.1's layout. It is not signed off on ECO 2's
leakage goal, because the goal was set at 60% of the whole block's leakage,
of which the seven SRAM models hold 86%, so no swap could reach it.

**Release 1.1** is commit cfa7f35 with run signoff-10 (runs/release_1_1.rst),
SIGNOFF PASS for the base and ECO 1's configurations. ECO 1 makes SUBBANDS
read as one 16-bit value by an ECO on release 1.0's routed layout.

**Release 1.0** is commit 31d4e23 with run signoff-8 (runs/release_1_0.rst),
SIGNOFF PASS with 31 checks, the layout of the frozen RTL (LANES = 2).

Each release rebuilds from a clone of its commit beside the project checkout
with `make signoff SIGNOFF_FLAGS=--release THREADS=12` from an empty build
folder. runs/history.rst has the figures of releases 1.0 to 1.2, and
doc/flow.rst lists the make targets.

## Open items

- Gaps at short edges: scripts/short_edge_gaps.py reads 11,789 gaps below the
  design rule manual's tip rules in run signoff-20. 6,533 M1 tips stand
  within 25 nm of a side and 5,219 within 31 nm of another tip, each at the
  M1 pad of a via, most of them VIA12 pads that the router leaves 9 nm out of
  a cell's pin (18 nm from the next pin). 37 M4 line ends stand within 40 nm
  of one on the next track, beside the M4 pads of the grid's via stacks. The
  router keeps the LEF's end-of-line rules, which are looser than the
  manual's. This is a miss in signoff/pending; no fix has been tried.
- Sign-off's DRC deck misses some gaps at short edges, and the own check
  stands in for it (a 'tool:' row in signoff/pending). The check measures
  M1 to M3 S.2 to S.5 and M4 to M7 line ends on their own and the next track
  (S.2, S.3). It does not measure M4 to M7 S.4 (tips that share a parallel
  run) or S.5, which the deck covers in the windows that it reads.
- Sign-off's DRC reads 63 of the die's 315 windows of 10 um, so a rule broken
  elsewhere passes ('tool:' row). Run signoff-20 was read with the default
  draw and with --seed 10, whose draw holds the clock and reset pins; both
  passed. The floorplan check holds every pin shape to the width and track
  rules in CI.
- The timing ECO stage's route (flow/eco_route.tcl) keeps the global-route
  guides of every net, so the detailed router walks the whole layout for a
  few nets. In run signoff-18 it stood at 915 spacing markers on M1 to M3
  through two passes of 15 minutes each for one hold buffer, and was
  stopped. The stage now avoids it where flavour swaps or the hold goal
  allow, but a run that sizes or buffers a cell there still meets it.
- flow/clock_pads.tcl finds the balancing pads by a name that starts with
  delaybuf, so it misses the 10 of 31 pads that the builder names under the
  hierarchy of their sinks (u_lanes/u_fusion/delaybuf_15_core_clk). A probe
  that matched the last part of the name took 13 pads out and read the same
  latest pin; the layout keeps the stage as it ran (runs/revision_c_clock.rst).
- The timing ECO stage's closing warning FLW-0127 printed the setup slack
  wrong in signoff-18 (680.3 ps for +21.0 ps), since the hold loops reuse its
  variable; in signoff-20, with no hold loop, it printed +21.0 ps.
- The latest core_clk pins arrive at 343.3 ps at SS in signoff-20 (346.0 ps
  in signoff-18), 6.7 ps inside the 350 ps target, and the port-register
  skew is 37.8 ps against 44.45 ps.
- Revision C's guard was not reviewed by a reader outside its work
  (design review, "Revision C").
- RTL runs of the bench from random power-up values stop at the inversion
  unit's start_while_busy assertion before reset, so the power-up checks of
  the RTL use a state set by hand and all ones; sign-off's gate-level runs
  use three random starts and all ones.
- The core clock's root is a BUFx12f (wire4041 in release 2.0, wire4095 in
  signoff-18) that the tree builder's -repair_clock_nets puts on the long
  wire from the core_clk pin at the southwest corner to the tree's root
  buffer (RSZ-0047 and RSZ-0048 in the tree stage's log). It added about 22
  ps of insertion in release 2.0, and was its worst point of IR drop. This
  is still open.
- The fusion sample gate's branch, behind a balancing buffer, launched the
  worst path of release 2.0 30.8 ps after its capture leaf: the late-gate rule
  did not move the gate.
- The ring-area spare flops stand 24 to 31 um from ECO 1's holding flops,
  against the plan's detour of about 15 um, because the trial placement put
  the ring's flops about 20 um south of where timing-driven placement puts
  them.
- Every detailed_placement sets movable cells back to their row's
  orientation, so the mirroring of the placement and tree stages steers only
  the global route after the tree; the final layout has no mirrored cell.
- Older items: no antenna data in the abstract LEF, three surviving mutants
  with bench invariants, input-port hold read 25 ps better by the flow than
  by sign-off, the timing ECO stage's single reading of slew and port skew,
  the cost of an ECO that adds cells, and start_while_busy firing before
  reset (runs/history.rst).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses OpenROAD with OpenROAD-flow-scripts
and its asap7 platform in `$FLOW_HOME`, Yosys with its built-in slang
frontend, Verilator, Icarus Verilog, KLayout and Python 3.

## Test

```
make ci
```

runs every check of a landing (scripts/ci_checks.sh): the model and its case
files, the sign-off command's lock, design, bench, coverage, mutants and
faults checks, the four-state reset check, the unit benches, the power-up
bench and the invariants, the LEF pin, GDS comparison and short-edge gap
checks on their cases, the flow through placement and scan stitching at full size with
`signoff run --early` on the placed design, and the floorplan check, which
holds the placed and stitched databases, their pin shapes and the flow's
chain counts and routing layers to the targets. Every check of our own also runs on a bad
input, where it must fail. `.ci/run` installs what is missing and calls it.

## Folders

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review and flow targets (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the simulation models of the three SRAMs |
| model/ | bit-exact reference model, case generator, inversion schedule |
| tests/ | case files, unit benches, the power-up bench, invariants, sign-off faults, the reset check and bad inputs |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | own checks, hand-off and CI scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | run table, run records, release history, report excerpts and pictures |
| views/ | abstract LEF and Liberty models at SS and FF of revision C's layout, and release 1.1's in release_1_1/ as the reference of the hand-off checks |
| eco/ | ECO 3 on release 2.0's layout, run at commit a2701b7 and outside head's build and CI: patches, faults, its sign-off configuration, the change gate by gate, its mapping, and the dry-run, route, finish and picture scripts |
