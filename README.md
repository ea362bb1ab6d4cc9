# Urubamba-MMSE

Urubamba-MMSE is the multi-user MMSE precoder of a massive-MIMO baseband SoC.
For each subband of one 100 MHz, 64-antenna carrier it fuses the sounding
channel with the Type II eigenvectors, forms the Gram matrix of up to eight
users, inverts it with regularization in FP32, and streams out the precoder
weights W = H^H (H H^H + sigma2 I)^-1 in 16-bit block floating point. It is one
flat hard macro in ASAP7 at 1.125 GHz with seven SRAM macros, and the SoC
carries four of them.

![Placed design of run place-3, cells coloured by unit](runs/layout.png)

Run place-3 placed the design with LANES = 2, before the clock tree, and
flow/picture.py drew it. Spare cells come with revision B, so it shows none.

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

The latest signed-off release is 1.1 (commit cfa7f35), measured by run
signoff-10 on the ECO layout eco1-2.

| Target | Specification | Release 1.1, run signoff-10 |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +8.3 ps in func |
| Hold at SS and FF | slack >= 0 | +2.15 ps, worst at FF |
| Accumulator loops | slack >= 0 at SS and FF | setup +256.4 ps at worst at SS, all LVT; hold +49.6 to +51.1 ps at FF |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 (bench workload run) |
| Placed cells | about 50,000 | 63,091, of them 2,898 hold buffers |
| SLVT share | <= 25% of cells | 1,821 cells, 2.89% |
| Outline | about 3:2 at 52% starting utilization | core 204.552 x 136.35 um, die 29,382.0 um2 |
| Clock insertion | <= 350 ps | core_clk 271.7 to 341.1 ps at SS, 180.3 to 236.8 ps at FF; ring_clk 127.5 to 145.0 ps at SS |
| Core-domain skew | <= 80 ps | 69.4 ps at SS, 56.6 ps at FF (own check); 68.8 ps (sign-off) |
| Port-register skew | 5% of the period (44.45 ps) | 39.1 ps at SS |
| Clock-pin slew at TT | <= 60 ps (sign-off's ASAP7 bar) | 35.5 ps |
| Signal slew | Liberty's 320 ps | worst 308.2 ps at SS |
| Routing | M1 to M7, M8 and M9 for power | no overflow, no DRC marker |
| Static IR drop | <= 3% per rail | 1.63% at 56.60 mW (estimate, typical-only SRAM models) |

## Releases

Work at head is revision B, which will become release 2.0. It folds ECO 1 and
ECO 2 into the source and adds spare cells for metal-only fixes. Head's `make
signoff` builds revision B alone, and its status is in progress, not yet
signed off. runs/history.rst has the runs and figures of every release, and
doc/flow.rst lists the make targets.

**Release 1.2** is commit 6a1b900 with run signoff-11 (runs/release_1_2.rst).
ECO 2 gives 42,243 cells of release 1.1's routed layout their RVT twin and
moves no cell or wire. Release 1.2 is not signed off on ECO 2's leakage goal,
because the goal was set at 60% of the whole block's leakage, of which the
seven SRAM models hold 86%, so no swap could reach it. Rebuild: a clone of
6a1b900 beside the project checkout, then `make signoff
SIGNOFF_FLAGS=--release THREADS=12` from an empty build folder.

**Release 1.1** is commit cfa7f35 with run signoff-10 (runs/release_1_1.rst),
SIGNOFF PASS for both the base configuration and ECO 1's. ECO 1 makes
SUBBANDS read as one 16-bit value. It adds 326 cells and removes 261 dead gates
on release 1.0's routed layout, then routes the locked placement again. Rebuild:
a clone of cfa7f35 beside the project checkout, then `make signoff
SIGNOFF_FLAGS=--release THREADS=12` from an empty build folder.

**Release 1.0** is commit 31d4e23 with run signoff-8 (runs/release_1_0.rst),
SIGNOFF PASS with 31 checks. It is the layout of the frozen RTL (LANES = 2),
the same as run signoff-7's. Rebuild: a clone of 31d4e23 beside the project
checkout, then `make signoff SIGNOFF_FLAGS=--release THREADS=12` from an empty
build folder.

## Open items

- ECO 1's incremental route (the touched nets alone, every other wire kept)
  is open. Its best layout, eco1-1, left 167 corner-spacing markers.
- The abstract LEF has no antenna data.
- Three mutants survive, each with a bench invariant, and one line and two
  branches are not covered (specification, "Verification").
- The flow reads input-port and scan_in hold about 25 ps better at SS than
  sign-off does, because its sessions load SS and FF together.
- The timing ECO stage reads slew and port-register skew only before its
  swaps, and its arrivals are about 5 ps off sign-off's.
- An ECO stage that adds cells needs close to a full detailed route, and none
  has yet run to its end on this block (probe eco-5, runs/release_1_0.rst).
- The assertion start_while_busy fires at time zero when registers start from
  random values before reset. It is listed, not changed.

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
faults checks, the four-state reset check, the unit benches and invariants,
the LEF pin and GDS comparison checks on their cases, the flow through placement at full size with `signoff run
--early` on it, and the floorplan check. Every check of our own also runs on a
bad input, where it must fail. `.ci/run` installs what is missing and calls it.

## Folders

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review and flow targets (reStructuredText) |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the simulation models of the three SRAMs |
| model/ | bit-exact reference model, case generator, inversion schedule |
| tests/ | case files, unit benches, invariants, sign-off faults, the reset check and bad inputs |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis settings and the project's Tcl stages |
| scripts/ | own checks, hand-off and CI scripts |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | run table, run records, release history, report excerpts and pictures |
| views/ | abstract LEF and Liberty models at SS and FF of the latest layout, and release 1.1's in release_1_1/ as the reference of the hand-off checks |
