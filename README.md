# Urubamba-MMSE

Urubamba-MMSE is the multi-user MMSE precoder of a massive-MIMO baseband SoC.
For each subband of one 100 MHz, 64-antenna carrier it fuses the sounding
channel with the Type II eigenvectors, forms the Gram matrix of up to eight
users, inverts it with regularization in FP32, and streams out the precoder
weights W = H^H (H H^H + sigma2 I)^-1 in 16-bit block floating point. It is one
flat hard macro in ASAP7 at 1.125 GHz with seven SRAM macros, and the SoC
carries four of them.

![Routed layout, run signoff-7 (release 1.0)](runs/layout_routed.png)

The picture shows the signal metals M2 to M7 of the routed layout of run
signoff-7 (runs/release_candidate.rst), drawn from its GDS by
flow/final_picture.py: input banks on the west, the fused buffers in the west
centre and the working memory to the north-east, which have no layout of their
own and stay white. Release 1.0's run signoff-8 repeated this layout: every
sign-off figure and the views are the same. runs/layout.png is the placed
design of run place-3, with cells coloured by unit (flow/picture.py draws it
with these colours):

| Colour in runs/layout.png | RGB | What it marks |
|---|---|---|
| blue | #2e86de | cells of the lane engine (fusion, Gram and precoder passes on the MAC lanes), u_lanes |
| orange | #e67e22 | cells of the inversion unit, u_inversion |
| green | #27ae60 | cells of the sounding (SRS) ingest, u_srs_ingest |
| teal | #16a085 | cells of the CSI ingest, u_csi_ingest |
| purple | #8e44ad | cells of the register ring and its two crossings, u_ring |
| red | #c0392b | cells of the subband sequencer, u_sequencer |
| grey | #95a5a6 | every other cell: clock tree, resets, hold buffers and logic at the top level |
| dark slate | #34495e | SRAM macros |
| yellow hatch, thick frame | #f1c40f | placement keep-outs |
| black frame | #000000 | die outline |

## Status

**Release 1.2 is commit 6a1b900, run signoff-11, and it is not signed off
on its leakage goal.** It carries ECO 2, which swaps the threshold-voltage flavour of cells
on release 1.1's routed layout to cut leakage, and moves no cell and no wire
(specification, "ECO 2"). A fresh clone of 6a1b900, with an empty build
folder and HOME, ran `make signoff SIGNOFF_FLAGS=--release THREADS=12` in one
invocation (runs/release_1_2.rst). It rebuilt release 1.0 and ECO 1 and
signed both off again (**SIGNOFF PASS** mmse_precoder, 31 checks, and
mmse_precoder_eco1, 32 checks), then built ECO 2 on ECO 1's layout. ECO 2
gave 42,243 of the 60,806 cells that the rule may swap their RVT twin, the
same layout as eco2-1 (runs/eco2_layout.rst), and its sign-off with
signoff/mmse_precoder_eco2.toml passed every check but two:

- The goal leakage_power_mw at most 0.6263 mW (60% of release 1.1's 1.0438
  mW) is missed at 0.9996 mW, a cut of 4.2%, and stands in signoff/pending.
  The seven SRAM models leak 0.902 mW, 86% of release 1.1's figure, and no
  swap reaches them. Even with every cell outside the clock tree and the
  memories in RVT, timing ignored, the own script reads only 6.0% less at
  TT. Release 1.2 is not signed off on this item.
- The record check failed in that run, since ECO 2's row of
  runs/signoff.csv was written after 6a1b900 by `make eco2_record` on layout
  eco2-1. The sign-off command run again on signoff-11's build from commit
  2342e4a, which has the row and otherwise differs only in documents and in
  scripts that the build does not run, passed the record and failed only
  the leakage goal (31 checks passed).

The cells that the rule may swap leak 61% less at TT (own script, target at
least 50%), and at SS, where leakage is highest, the whole block leaks 20%
less. Setup is +9.6 ps and hold +8.7 ps, power on the workload fell from
56.60 to 55.99 mW (estimate), and every other target holds. Every own check
of the three layouts passed, and release 1.0's and ECO 1's DEF and netlist
came out byte for byte as in signoff-10 and eco1-2. The figures below are
signoff-11's, which equal those of layout eco2-1.

| ECO 2 figure | Goal or target | Release 1.2 (signoff-11) | Release 1.1 (signoff-10) |
|---|---|---|---|
| leakage_power_mw at TT (sign-off, workload) | <= 0.6263 mW | 0.9996 mW, missed | 1.0438 mW |
| power_mw (estimate) | <= 56.601 mW | 55.99 mW | 56.60 mW |
| Leakage of the swappable cells at TT (own script) | cut >= 50% | 26.2 against 67.3 uW, 61% | |
| Leakage at SS, 0.63 V, 100 C (own script) | | 1,492.1 uW | 1,869.0 uW |
| Setup, func at SS | >= +7.3 ps | +9.6 ps | +8.3 ps |
| Hold (worst, FF) | >= +1.15 ps | +8.67 ps | +2.15 ps |
| Every path through a swapped cell at SS | >= 20 ps (guard band) | 20.0 ps | |
| cells_added, cells_removed, cells_moved, nets_rerouted | 0 | 0, 0, 0, 0 | |
| cells_resized | <= 60,806 | 42,243 | |
| Cells in RVT, LVT, SLVT | | 42,124, 19,309, 1,658 | 0, 61,270, 1,821 |
| Core clock insertion at SS, skew (own check) | <= 350 ps, <= 80 ps | 271.7 to 341.0 ps, 69.3 ps | 271.7 to 341.1 ps, 69.4 ps |
| Port-register skew at SS | <= 44.45 ps | 39.1 ps | 39.1 ps |
| SLVT share | <= 25% | 2.63% | 2.89% |
| Static IR drop | <= 3% per rail | 1.62% (estimate) | 1.63% |
| Accumulator loops, worst setup at SS | >= 0 | +41.5 ps | +256.4 ps |
| Die area, throughput | 29,382.0 um2, <= 4,096 cycles per subband | 29,382.0 um2, 3,314 | 29,382.0 um2, 3,314 |

![Cells of layout eco2-1 by flavour: RVT green, LVT blue, SLVT red, clock tree yellow](runs/eco2_vt.png)

**Release 1.1 is commit cfa7f35**, signed off by run signoff-10. It carries
ECO 1: SUBBANDS reads as one 16-bit value, since a read of SUBBANDS_LO holds
bits 15:8 of the same snapshot for SUBBANDS_HI (doc/interface.rst). The
change is an ECO on release 1.0's routed layout. Release 1.0's RTL,
constraints and scripts stay as they were, and the RTL and bench patches are
in eco/. A fresh clone of cfa7f35, with an empty build folder and HOME, ran
`make signoff SIGNOFF_FLAGS=--release THREADS=12` in one invocation
(runs/release_1_1.rst). It rebuilt release 1.0 and signed it off with the
base configuration: **SIGNOFF PASS** mmse_precoder, 31 checks. It then built
the ECO on that database and signed it off with
signoff/mmse_precoder_eco1.toml: **SIGNOFF PASS** mmse_precoder_eco1, 32
checks, the frozen table, the goals and the record among them. Every own
check of both layouts passed. The ECO layout is eco1-2's (runs/eco1_layout.rst), figure for
figure, and its views equal those in views/eco1 byte for byte.

The ECO adds 326 cells near the ring logic on the south edge and removes 261
dead gates. No release cell moved. The eight new holding flops are on the
ring domain's scan chain 7. The incremental route of the touched nets alone
did not converge, so the ECO routes the edited placement, locked, from new
guides with every wire destroyed. This is the plan's fallback
(specification, "ECO 1", Routing). The incremental route stays open.

| ECO figure | Goal or target | Release 1.1 (eco1-2, signoff-10) | Release 1.0 (signoff-8) |
|---|---|---|---|
| Setup, func at SS | >= 0 | +8.3 ps | +9.9 ps |
| Hold (worst, FF) | >= 0 | +2.15 ps | +2.16 ps |
| Core clock insertion at SS, skew (own check) | <= 350 ps, <= 80 ps | 271.7 to 341.1 ps, 69.4 ps | 271.5 to 342.7 ps, 71.2 ps |
| Core clock insertion at FF, skew (own check) | <= 350 ps, <= 80 ps | 180.3 to 236.8 ps, 56.6 ps | 180.9 to 237.8 ps, 56.9 ps |
| Ring clock insertion at SS, skew (own check) | <= 350 ps | 127.5 to 145.0 ps, 17.5 ps, 116 clock pins | 127.1 to 143.8 ps, 16.8 ps, 108 clock pins |
| Port-register skew at SS | <= 44.45 ps | 39.1 ps | 41.3 ps |
| Signal slew | <= 320 ps | worst 308.2 ps at SS | worst 318.2 ps at SS |
| SLVT share | <= 25% | 1,821 of 63,091 cells, 2.89% | 1,821 of 63,026, 2.89% |
| Static IR drop | <= 3% per rail | 1.63% at 56.60 mW (estimate) | 1.63% at 56.59 mW |
| Die area | 29,382.0 um2 | 29,382.0 um2 | 29,382.0 um2 |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 | 3,314 |
| Routing, DRC | no marker | none, passed | none, passed |
| cells_added, cells_removed, cells_moved | <= 1,500, <= 1,500, 0 | 326, 261, 0 | |
| nets_rerouted | <= 63,309 (the fallback's plan) | 37,322 | |

The first plan's goal for nets_rerouted was at most 840, for the incremental
route. That method is open and missed it: its layout eco1-1 rerouted 1,063
nets and failed with 167 corner-spacing markers. The plan changed to the
fallback before the run, and the goal became the edited layout's 63,309
routed nets (specification, "ECO 1", Sign-off; design review, E1).

**Release 1.0 is commit 31d4e23**, signed off by run signoff-8. A fresh clone
of that commit, with an empty build folder and HOME, ran `make signoff
SIGNOFF_FLAGS=--release THREADS=12` in one invocation, from every stage to
the views, the sign-off command and the own checks (2 h 58 min on this
machine). It ended in **SIGNOFF PASS** at the release bars with 31 checks,
the lock check, the die-area goal and the record among them, and every own
check passed (runs/release_1_0.rst). Its layout and views are signoff-7's,
byte for byte, and the views' header lines name signoff-7. The flow's own
routed reading has no negative setup or hold slack in either mode at SS or
FF. The sign-off command takes --record only in a run of its own, so the
record of signoff-8 (runs/signoff.csv) was written by a second sign-off run
on the same build folder, not in the release invocation.

RTL freeze is declared at commit 6604a15, with LANES = 2. The outline is fixed
from the frozen netlist at 52% starting utilization and 3:2: a core of
204.552 x 136.35 um (27,890.7 um2) inside a die of 208.872 x 140.67 um
(29,382.0 um2), which the locked limits hold as a goal. A later RTL change
needs a reason from a report, a review or a failing test.

The targets, as measured in release 1.0's run signoff-8:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +9.9 ps in func, +719.6 ps in shift | signoff-8 |
| Hold at SS and FF | slack >= 0 | +2.16 ps at FF, +25.25 ps at SS | signoff-8 |
| Accumulator loops | slack >= 0 at SS and FF | setup +237.3 to +260.3 ps at SS, all LVT; hold +49.3 to +51.3 ps at FF | signoff-8 |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 | signoff-8, bench workload run |
| Placed cells | about 50,000 | 63,026 after the tree and repair, 2,898 of them hold buffers | signoff-8 |
| SLVT share | <= 25% of cells | 1,821 of 63,026 cells, 2.89% | signoff-8 |
| Outline | about 3:2 at 52% starting utilization | core 204.552 x 136.35 um, die 29,382.0 um2 | signoff-8 |
| Clock insertion | <= 350 ps | 271.5 to 342.7 ps at SS, 180.9 to 237.8 ps at FF | signoff-8 |
| Core-domain skew | <= 80 ps | 71.2 ps at SS and 56.9 ps at FF (own check), 70.8 ps (sign-off) | signoff-8 |
| Port-register skew | within 5% of the period (44.45 ps) | 41.3 ps at SS | signoff-8 |
| Clock-pin slew at TT | <= 60 ps (sign-off's ASAP7 bar) | 32.6 ps | signoff-8 |
| Signal slew | Liberty's 320 ps | none over; worst 318.2 ps at SS (u_fused0/_1499_/A1) | signoff-8 |
| Routing | M1 to M7, M8 and M9 power, no marker | no overflow, no router marker, DRC passed | signoff-8 |
| Static IR drop | <= 3% per rail | 1.63% at 56.6 mW (estimate: typical-only SRAM views) | signoff-8 |

Closed in release 1.0 (signoff-8):

- Every check of the sign-off command at the release bars, the die-area goal
  and the record included, and every own check.
- Setup and hold in both modes at SS and FF, in sign-off and in the flow's
  own routed reading (runs/release_1_0.rst).
- Scan order against the built clock tree: hold buffers down from 5,528 in
  signoff-4 to 2,898, scan-input ones from 4,101 to 285
  (runs/closure_pass.rst).
- The hand-off views by `make handoff`; the LEF and both Liberty models in
  views/ pass the rebuilt check (doc/integration.rst).

Closed in release 1.1 (signoff-10, ECO layout eco1-2):

- ECO 1 as a scripted stage on release 1.0's routed database (eco/eco.mk).
  The bench case of the fault fails on release 1.0's RTL and passes on the
  patched copy (`make eco_bench`, in CI). Both configurations gave SIGNOFF
  PASS at the release bars in one clean `make signoff`, and every own check
  of both layouts passed (runs/release_1_1.rst).
- The hand-off of the ECO layout by `make eco_handoff`, with its views in
  views/eco1 (doc/integration.rst, "Release 1.1").

Open items:

- ECO 2's leakage goal (60% of release 1.1's leakage_power_mw) is missed at
  0.9996 mW and cannot be met by swaps, since the SRAM models hold 86% of
  the figure (signoff/pending; specification, "ECO 2", Baseline).
- The ECO 2 plan was not given to a reviewer who had no part in it.
- scripts/integration_figures.sh reads the L and SL views only, so it was not
  run on the ECO 2 layout. doc/integration.rst gives ECO 2's figures from its
  sign-off, its own checks and the models' port arcs (eco/eco2_view_arcs.py),
  and the models' insertion figures were not read.
- ECO 2 spent port margin: the input ports ask for up to 68 ps more setup at
  SS in the models, and the outputs take up to 141 ps more at the largest
  load (doc/integration.rst, "Release 1.2").
- ECO 1's incremental route is open: the route of the touched nets alone,
  with every other wire kept. Its best layout, eco1-1, routed 809 nets and
  left 167 corner-spacing markers between routed and held nets. The router
  keeps to the spacing of held special wiring but not to its corner
  spacing. Rounds that route the held nets in those markers stood at one to
  three markers (runs/eco1_layout.rst). Its goal of 840 nets rerouted is
  missed. Release 1.1 uses the fallback route instead.
- The reset qualification of start_while_busy (optional in ECO 1) was not
  made.
- The flow's sessions load SS and FF together, so the reference register of
  the input budgets is chosen over both corners, and the flow reads input-port
  and scan_in hold about 25 ps better at SS than sign-off does
  (runs/release_pass.rst). Sign-off's figures are the ones that count.
- The ECO stage reads slew and port-register skew once, before its swaps;
  sign-off is the only reading of the result. Its reading of the arrivals is
  about 5 ps off sign-off's, so it swapped ten leaves where one was over.
- An ECO that adds cells costs close to a full detailed route from a fresh
  session, and such a route has not been run to its end on this block, so
  the stages before it keep the margin (specification, "Routing and ECO").
  Probe eco-5 got past the router's DRT-1231 stop with its remedy, now in
  flow/eco_route.tcl, and then stood at about 900 metal-spacing markers on
  M1 and M2 that the router did not repair (runs/release_1_0.rst).
- Three surviving mutants, each with a bench invariant, and one line and two
  branches not covered (specification, "Verification").
- The abstract LEF has no antenna data.
- The inversion unit's assertion start_while_busy was seen to fire at time
  zero in a simulation whose registers start from random values, before
  reset; it is listed, not changed.

Uncertainty (27 ps setup on core_clk, 300 ps on ring_clk, 8 ps hold), port
budgets (355 ps on the streams, 445 ps on the output, 4.5 ns on the ring) and 5%
OCV are in constraints/func.sdc and constraints/shift.sdc. Figures that rest on
the typical-only SRAM models are estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts as signed off. It also uses OpenROAD with
OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`, Yosys with its
built-in slang frontend, Verilator, Icarus Verilog, KLayout and Python 3.

## Test

```
make ci
```

runs every check of a landing: the model's tests, the case files rebuilt from
the model, `signoff run --only lock,design,bench,coverage,mutants,faults`, the
four-state reset check, the unit benches, the top-level bench with the three
internal invariants that the surviving mutants rest on (tests/unit/invariants),
the flow through placement at full size, `signoff run --early` on the placed
database, and the floorplan check.
The project's own checks are each also run on a bad input and must fail there.
`.ci/run` installs what is missing and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make report`
(timing at SS and FF and the layout picture), `make scan`, `make cts`,
`make route` (global routing, then detailed routing in a session of its own),
`make eco` (setup and hold repair on the routed database with extracted
wires; new and resized cells are legalized alone and only their nets are
routed again, and without a miss the database goes on unchanged),
`make finish` (fill, final database, netlist, GDS, SPEF),
`make final_picture` (the routed metals drawn from the GDS),
`make views` (abstract LEF and a Liberty model per corner, one corner a
session), `make handoff` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, an
integration SDC per mode and the power figures, in build/handoff; see
doc/integration.rst), `make hold_buffers` (hold buffers by endpoint kind),
`make own_checks`
and `make signoff`, which rebuilds everything from a clean checkout and runs
the sign-off command and the project's own checks (floorplan and starting
utilization, clock insertion and skew, SLVT share, scan shift simulation,
accumulator loops, the four-state reset check and the hold-buffer count), and
first builds the hand-off views, which sign-off compares with views/. `make
signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv, and `make
record` does so in a sign-off run of its own on a built layout (the command
refuses --record beside --release). A full run takes
about two and a half hours on 8 to 12 threads and up to 27 GB, most of it in detailed
routing (signoff-5: 2 h 38 min on 8 threads; signoff-8, release 1.0, took
2 h 35 min to its views on 12 threads, 1 h 46 min of it in detailed routing,
and the sign-off command and own checks 22 minutes more; signoff-7 took
3 h 29 min to its views on the same machine and threads). On the present
machine, signoff-10 (release 1.0 and ECO 1, both signed off) took 2 h 23 min
on 12 threads and up to 28.1 GB, and signoff-11 (with ECO 2) 3 h 6 min and
up to 27.4 GB, with other sign-off runs beside it.
The own checks run four at a time beside the sign-off command.

ECO 1 has targets of its own in eco/eco.mk, all on copies under build/eco:
`make eco_source` (the patched tree), `make eco_synth`, `make eco_edit` (the
cones copied into release 1.0's routed database), `make eco_route` (the
edited placement, locked, routed from new guides with every wire destroyed,
then timed as routed), `make eco_route_rounds` (the open incremental route:
rounds with every other wire held, wiring copy, check and timing; not part of
the release), `make eco_finish`, `make eco_views`,
`make eco_signoff` (the ECO's sign-off configuration with its own checks
beside it), `make eco_record`, `make eco_handoff` (in build/eco/handoff) and
`make eco_picture` (the ECO region, runs/eco1_region.png). `make signoff`
goes on to the ECO once release 1.0 is signed off.

ECO 2 has its targets in eco/eco2.mk, under build/eco2: `make eco2_swap`
(the swaps on ECO 1's final database, timed at SS), `make eco2_finish`
(final views, then both modes timed at SS and FF as routed),
`make eco2_views`, `make eco2_leakage_release` (release 1.1's leakage and
the swap-only bound by corner), `make eco2_own_checks`, `make eco2_signoff`,
`make eco2_record`, `make eco2_handoff` (in build/eco2/handoff) and
`make eco2_picture` (cells by flavour, runs/eco2_vt.png). `make signoff`
goes on to ECO 2 after ECO 1.

A release is a commit whose clean `make signoff SIGNOFF_FLAGS=--release`,
in one invocation from an empty build folder, gives SIGNOFF PASS and passes
every own check, at a commit that carries its own views. The sign-off command
takes --record only in a run of its own, since a release compares its figures
with the record: `make record` writes runs/signoff.csv from a built layout.
The command finds the locked limits only in a checkout that has them beside
it, so a release run is made from a clone next to the project's own checkout.
Release 1.0 is commit 31d4e23 with run signoff-8 (runs/release_1_0.rst).
A later release keeps the released design buildable, and views/ changes
only with the layout. Since 31d4e23 the release's flow has changed only in
flow/eco_route.tcl (the DRT-1231 remedy), which runs only when the ECO stage
adds or resizes cells (signoff-8's ECO stage added none), and in the
Makefile's signoff target, which goes on to ECO 1 after release 1.0's
sign-off; signoff-10 repeated release 1.0's stages figure for figure.
Release 1.1 is commit cfa7f35 with run signoff-10 (runs/release_1_1.rst).
Release 1.2 is commit 6a1b900 with run signoff-11 (runs/release_1_2.rst), not
signed off on ECO 2's leakage goal. The Makefile's signoff target goes on to
ECO 2 after ECO 1, and no other file that release 1.0's or ECO 1's build
reads has changed.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench and the simulation models of the three SRAMs |
| model/ | bit-exact reference model, case generator, inversion schedule |
| tests/ | generated cases, unit benches, the reset check and bad inputs |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, report excerpts and the layout picture |
| views/ | abstract LEF and Liberty models at SS and FF of the last run, written by flow/views.tcl |
