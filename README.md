# Urubamba-MMSE

Urubamba-MMSE is the multi-user MMSE precoder of a massive-MIMO baseband SoC.
For each subband of one 100 MHz, 64-antenna carrier it fuses the sounding
channel with the Type II eigenvectors, forms the Gram matrix of up to eight
users, inverts it with regularization in FP32, and streams out the precoder
weights W = H^H (H H^H + sigma2 I)^-1 in 16-bit block floating point. It is one
flat hard macro in ASAP7 at 1.125 GHz with seven SRAM macros, and the SoC
carries four of them.

![Routed layout, run signoff-5](runs/layout_routed.png)

The picture shows the signal metals M2 to M7 of the routed layout of run
signoff-5 (runs/closure_pass.rst), drawn from its GDS by
flow/final_picture.py: input banks on the west, the fused buffers in the west
centre and the working memory to the north-east, which have no layout of their
own and stay white. runs/layout.png is the placed design of run place-3, with
cells coloured by unit.

## Status

The latest run, signoff-5, is one clean `make signoff` at commit c4bfb1b, in a
fresh clone with an empty build folder and 8 threads. The sign-off command
gave **SIGNOFF PASS** with 29 checks, the die-area goal and the three
invariant faults included, and the flow's own routed reading had no negative
slack in either mode, so its ECO stage left the layout unchanged. **One own
check failed**: the clock tree check read core_clk's latest insertion delay at
350.2 ps at SS, 0.2 ps over the specification's 350 ps, so signoff-5 is not
signed off and the item stands in signoff/pending. The cause is in the clock
leaf splitting, which put three buffers in series on one branch of fusion's
sample clock; flow/clock_leaves.tcl now splits a leaf only once, which no full
run has tried yet (runs/closure_pass.rst). The last layout that passed every
check is signoff-4's (runs/second_full_pass.rst), built in two invocations.

RTL freeze is declared at commit 6604a15, with LANES = 2. The outline is fixed
from the frozen netlist at 52% starting utilization and 3:2: a core of
204.552 x 136.35 um (27,890.7 um2) inside a die of 208.872 x 140.67 um
(29,382.0 um2), which the locked limits hold as a goal. A later RTL change
needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +7.1 ps in func, +718.8 ps in shift | signoff-5 |
| Hold at SS and FF | slack >= 0 | +4.92 ps at FF, +2.98 ps at SS | signoff-5 |
| Accumulator loops | slack >= 0 at SS and FF | setup +238.6 to +261.1 ps at SS, all LVT; hold +48.9 to +51.7 ps at FF | signoff-5 |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 | signoff-5, bench workload run |
| Placed cells | about 50,000 | 63,015 after the tree and repair, 2,857 of them hold buffers | signoff-5 |
| SLVT share | <= 25% of cells | 1,949 of 63,015 cells, 3.09% | signoff-5 |
| Outline | about 3:2 at 52% starting utilization | core 204.552 x 136.35 um, die 29,382.0 um2 | signoff-5 |
| Clock insertion | <= 350 ps | **270.5 to 350.2 ps at SS, missed by 0.2 ps**; FF not read, since the check stopped at SS | signoff-5 |
| Core-domain skew | <= 80 ps | 79.7 ps at SS (own check), 79.5 ps (sign-off) | signoff-5 |
| Clock-pin slew at TT | <= 60 ps (sign-off's ASAP7 bar) | 36.0 ps | signoff-5 |
| Signal slew | Liberty's 320 ps | no pin over | signoff-5 |
| Routing | M1 to M7, M8 and M9 power, no marker | no overflow, no router marker, DRC passed | signoff-5 |
| Static IR drop | <= 3% per rail | 1.63% at 56.6 mW (estimate: typical-only SRAM views) | signoff-5 |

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
signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. A full run takes
about two and a half hours on 8 threads and 24 GB, most of it in detailed
routing (signoff-5: 2 h 38 min).

Release 1.0 is not declared yet: it needs a clean `make signoff` with
`SIGNOFF_FLAGS="--release --record"` at a commit that carries its own views
and passes every check.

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
