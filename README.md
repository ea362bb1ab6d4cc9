# Urubamba-MMSE

Urubamba-MMSE is the multi-user MMSE precoder of a massive-MIMO baseband SoC.
For each subband of one 100 MHz, 64-antenna carrier it fuses the sounding
channel with the Type II eigenvectors, forms the Gram matrix of up to eight
users, inverts it with regularization in FP32, and streams out the precoder
weights W = H^H (H H^H + sigma2 I)^-1 in 16-bit block floating point. It is one
flat hard macro in ASAP7 at 1.125 GHz with seven SRAM macros, and the SoC
carries four of them.

![Routed layout, run signoff-6](runs/layout_routed.png)

The picture shows the signal metals M2 to M7 of the routed layout of run
signoff-6 (runs/release_pass.rst), drawn from its GDS by
flow/final_picture.py: input banks on the west, the fused buffers in the west
centre and the working memory to the north-east, which have no layout of their
own and stay white. runs/layout.png is the placed design of run place-3, with
cells coloured by unit.

## Status

Release 1.0 is not declared. The last clean layout, signoff-6, was built by a
clean `make views` at commit f7d44db with 12 threads, and the whole sign-off
command ran on it with its views committed (d8ec900) and nothing pending. It
gave **SIGNOFF FAIL** with 28 checks passing and two failing, and every own
check passed (runs/release_pass.rst):

- electrical: 28 pins over the 320 ps slew limit at SS (worst 333.5 ps on
  u_fused0/_1499_/A1), on one net of 64 loads in the fused-buffer wrapper;
- clocks: the port registers' leaf clkbuf_4_6_0 of fusion's sample clock at
  45.1 ps before the mean arrival at SS, against 44.45 ps (5% of the period).

The ECO stage now mends both by flavour swaps on the routed database (an SLVT
driver, and LVT leaf buffers for early port registers), which need no
routing. On signoff-6's routed database it made 11 swaps, and the views in
views/ come from that layout under the run name signoff-7. The whole sign-off
command on it gave **SIGNOFF PASS** with 30 checks, and every own check
passed. That is not a clean run at one commit, since the ECO ran on a copy of
signoff-6's build folder. The clean release run at the commit that carries
these views is the release candidate: this commit leaves signoff/pending
empty, so that the run shows whether both misses are mended. `make handoff` built all nine hand-off files from the signoff-7
build folder, and doc/integration.rst gives that layout's figures.

RTL freeze is declared at commit 6604a15, with LANES = 2. The outline is fixed
from the frozen netlist at 52% starting utilization and 3:2: a core of
204.552 x 136.35 um (27,890.7 um2) inside a die of 208.872 x 140.67 um
(29,382.0 um2), which the locked limits hold as a goal. A later RTL change
needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 889 ps, setup slack >= 0 | +9.9 ps in func, +719.6 ps in shift | signoff-6 |
| Hold at SS and FF | slack >= 0 | +2.16 ps at FF, +25.10 ps at SS | signoff-6 |
| Accumulator loops | slack >= 0 at SS and FF | setup +237.3 to +260.3 ps at SS, all LVT; hold +49.3 to +51.3 ps at FF | signoff-6 |
| Throughput, eight users | <= 4,096 cycles per subband | 3,314 | signoff-6, bench workload run |
| Placed cells | about 50,000 | 63,026 after the tree and repair, 2,898 of them hold buffers | signoff-6 |
| SLVT share | <= 25% of cells | 1,830 of 63,026 cells, 2.90% | signoff-6 |
| Outline | about 3:2 at 52% starting utilization | core 204.552 x 136.35 um, die 29,382.0 um2 | signoff-6 |
| Clock insertion | <= 350 ps | 267.5 to 342.7 ps at SS, 179.4 to 237.8 ps at FF | signoff-6 |
| Core-domain skew | <= 80 ps | 75.2 ps at SS and 58.4 ps at FF (own check), 74.6 ps (sign-off) | signoff-6 |
| Port-register skew | within 5% of the period (44.45 ps) | **45.1 ps at SS, missed by 0.6 ps**; 41.3 ps on the signoff-7 layout | signoff-6 |
| Clock-pin slew at TT | <= 60 ps (sign-off's ASAP7 bar) | 32.6 ps | signoff-6 |
| Signal slew | Liberty's 320 ps | **28 pins over at SS (333.5 ps), 5 at FF**; none over on the signoff-7 layout | signoff-6 |
| Routing | M1 to M7, M8 and M9 power, no marker | no overflow, no router marker, DRC passed | signoff-6 |
| Static IR drop | <= 3% per rail | 1.63% at 56.6 mW (estimate: typical-only SRAM views) | signoff-6 |

Open items:

- Release 1.0: the clean `--release --record` run at a commit that carries
  the signoff-7 views and nothing pending.
- The flow's sessions load SS and FF together, so the reference register of
  the input budgets is chosen over both corners, and the flow reads input-port
  hold about 25 ps better at SS than sign-off does (runs/release_pass.rst).
  Sign-off's figures are the ones that count.
- An ECO that adds cells costs close to a full detailed route from a fresh
  session, so the stages before it keep the margin (specification, "Routing
  and ECO").
- Three surviving mutants, each with a bench invariant, and one line and two
  branches not covered (specification, "Verification").
- The abstract LEF has no antenna data.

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
routing (signoff-5: 2 h 38 min on 8 threads; on a slower machine signoff-6
took 2 h 47 min to its views on 12 threads, 2 h of it in detailed routing).
The own checks run four at a time beside the sign-off command.

Release 1.0 is not declared yet: it needs a clean `make signoff` with
`SIGNOFF_FLAGS="--release --record"` at a commit that carries its own views
and passes every check. The sign-off command finds the locked limits only in
a checkout that has them beside it, so the release run must be made from a
clone next to the project's own checkout.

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
