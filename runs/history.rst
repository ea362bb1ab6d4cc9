Release history
===============

Releases 1.0 to 1.2, each with its clean run, its figures and what it left
open. Every one of them is rebuilt from its own commit, in a clone beside the
project's own checkout, by ``make signoff SIGNOFF_FLAGS=--release THREADS=12``
from an empty build folder and an empty HOME (build flow, "Releases").

Release 1.0
-----------

Release 1.0 is commit 31d4e23, signed off by run signoff-8. A fresh clone of
that commit ran ``make signoff SIGNOFF_FLAGS=--release THREADS=12`` in one
invocation, from every stage to the views, the sign-off command and the own
checks, in 2 h 58 min. It ended in **SIGNOFF PASS** at the release bars with
31 checks, the lock check, the die-area goal and the record among them, and
every own check passed (runs/release_1_0.rst). Its layout and views are those
of signoff-7 byte for byte, and the views' header lines name signoff-7. The
flow's own routed reading has no negative setup or hold slack in either mode
at SS or FF. The sign-off command takes --record only in a run of its own, so
the record of signoff-8 in runs/signoff.csv was written by a second sign-off
run on the same build folder.

RTL freeze was declared at commit 6604a15, with LANES = 2. The outline was
fixed from the frozen netlist at 52% starting utilization and 3:2. That gives
a core of 204.552 x 136.35 um (27,890.7 um2) inside a die of 208.872 x
140.67 um (29,382.0 um2), which the locked limits hold as a goal. A later RTL
change needs a reason from a report, a review or a failing test.

.. figure:: layout_routed.png
   :width: 600px

   Signal metals M2 to M7 of the routed layout of run signoff-7, drawn from
   its GDS by flow/final_picture.py

The input banks are on the west, the fused buffers in the west centre and the
working memory to the north-east. The memories have no layout of their own
and stay white. Release 1.0's run signoff-8 repeated this layout.

.. list-table:: Targets of release 1.0, run signoff-8
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock at SS, 0.63 V, 100 C
     - 889 ps, setup slack >= 0
     - +9.9 ps in func, +719.6 ps in shift
   * - Hold at SS and FF
     - slack >= 0
     - +2.16 ps at FF, +25.25 ps at SS
   * - Accumulator loops
     - slack >= 0 at SS and FF
     - setup +237.3 to +260.3 ps at SS, all LVT; hold +49.3 to +51.3 ps at FF
   * - Throughput, eight users
     - <= 4,096 cycles per subband
     - 3,314 (bench workload run)
   * - Placed cells
     - about 50,000
     - 63,026 after the tree and repair, 2,898 of them hold buffers
   * - SLVT share
     - <= 25% of cells
     - 1,821 of 63,026 cells, 2.89%
   * - Outline
     - about 3:2 at 52% starting utilization
     - core 204.552 x 136.35 um, die 29,382.0 um2
   * - Clock insertion
     - <= 350 ps
     - 271.5 to 342.7 ps at SS, 180.9 to 237.8 ps at FF
   * - Core-domain skew
     - <= 80 ps
     - 71.2 ps at SS and 56.9 ps at FF (own check), 70.8 ps (sign-off)
   * - Port-register skew
     - 5% of the period (44.45 ps)
     - 41.3 ps at SS
   * - Clock-pin slew at TT
     - <= 60 ps (sign-off's ASAP7 bar)
     - 32.6 ps
   * - Signal slew
     - Liberty's 320 ps
     - none over, worst 318.2 ps at SS (u_fused0/_1499_/A1)
   * - Routing
     - M1 to M7, M8 and M9 for power, no marker
     - no overflow, no router marker, DRC passed
   * - Static IR drop
     - <= 3% per rail
     - 1.63% at 56.6 mW (estimate, typical-only SRAM views)

Closed in release 1.0:

- Every check of the sign-off command at the release bars, the die-area goal
  and the record included, and every own check.
- Setup and hold in both modes at SS and FF, in sign-off and in the flow's
  own routed reading (runs/release_1_0.rst).
- Scan order against the built clock tree. Hold buffers went down from 5,528
  in signoff-4 to 2,898, and those on scan inputs from 4,101 to 285
  (runs/closure_pass.rst).
- The hand-off views by ``make handoff``. The LEF and both Liberty models in
  views/ pass the rebuilt check (integration notes, "Hand-off views").

Since 31d4e23 the release's flow has changed only in flow/eco_route.tcl (the
DRT-1231 remedy) and in the Makefile's signoff target, which goes on to the
ECOs after release 1.0's sign-off. flow/eco_route.tcl runs only when the
timing ECO stage adds or resizes cells, and signoff-8's stage added none.
Runs signoff-10 and signoff-11 repeated release 1.0's stages figure for
figure.

Release 1.1
-----------

Release 1.1 is commit cfa7f35, signed off by run signoff-10. It carries ECO
1, after which SUBBANDS reads as one 16-bit value, since a read of
SUBBANDS_LO holds bits 15:8 of the same snapshot for SUBBANDS_HI
(interface document). The change is an ECO on release 1.0's routed layout.
Release 1.0's RTL, constraints and scripts stay as they were, and the RTL and
bench patches are in eco/.

A fresh clone of cfa7f35 ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=12`` in one invocation (runs/release_1_1.rst). It rebuilt release
1.0 and signed it off with the base configuration (**SIGNOFF PASS**
mmse_precoder, 31 checks). It then built the ECO on that database and signed
it off with signoff/mmse_precoder_eco1.toml (**SIGNOFF PASS**
mmse_precoder_eco1, 32 checks, the frozen table, the goals and the record
among them). Every own check of both layouts passed. The ECO layout is
eco1-2's (runs/eco1_layout.rst) figure for figure, and its views equal those
in views/eco1 byte for byte.

The ECO adds 326 cells near the ring logic on the south edge and removes 261
dead gates. No release cell moved. The eight new holding flops are on the
ring domain's scan chain 7. The incremental route of the touched nets alone
did not converge, so the ECO routes the edited placement, locked, from new
guides with every wire destroyed. This is the plan's fallback
(specification, "ECO 1", Routing).

.. list-table:: ECO 1 figures, release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Goal or target
     - Release 1.1 (eco1-2, signoff-10)
     - Release 1.0 (signoff-8)
   * - Setup, func at SS
     - >= 0
     - +8.3 ps
     - +9.9 ps
   * - Hold (worst, FF)
     - >= 0
     - +2.15 ps
     - +2.16 ps
   * - Core clock insertion at SS, skew (own check)
     - <= 350 ps, <= 80 ps
     - 271.7 to 341.1 ps, 69.4 ps
     - 271.5 to 342.7 ps, 71.2 ps
   * - Core clock insertion at FF, skew (own check)
     - <= 350 ps, <= 80 ps
     - 180.3 to 236.8 ps, 56.6 ps
     - 180.9 to 237.8 ps, 56.9 ps
   * - Ring clock insertion at SS, skew (own check)
     - <= 350 ps
     - 127.5 to 145.0 ps, 17.5 ps, 116 clock pins
     - 127.1 to 143.8 ps, 16.8 ps, 108 clock pins
   * - Port-register skew at SS
     - <= 44.45 ps
     - 39.1 ps
     - 41.3 ps
   * - Signal slew
     - <= 320 ps
     - worst 308.2 ps at SS
     - worst 318.2 ps at SS
   * - SLVT share
     - <= 25%
     - 1,821 of 63,091 cells, 2.89%
     - 1,821 of 63,026, 2.89%
   * - Static IR drop
     - <= 3% per rail
     - 1.63% at 56.60 mW (estimate)
     - 1.63% at 56.59 mW
   * - Die area
     - 29,382.0 um2
     - 29,382.0 um2
     - 29,382.0 um2
   * - Throughput, eight users
     - <= 4,096 cycles per subband
     - 3,314
     - 3,314
   * - Routing, DRC
     - no marker
     - none, passed
     - none, passed
   * - cells_added, cells_removed, cells_moved
     - <= 1,500, <= 1,500, 0
     - 326, 261, 0
     -
   * - nets_rerouted
     - <= 63,309 (the fallback's plan)
     - 37,322
     -

The first plan's goal for nets_rerouted was at most 840, for the incremental
route. That method is open and missed it. Its layout eco1-1 rerouted 1,063
nets and failed with 167 corner-spacing markers. The plan changed to the
fallback before the run, and the goal became the edited layout's 63,309
routed nets (specification, "ECO 1", Sign-off; design review, E1).

Closed in release 1.1:

- ECO 1 as a scripted stage on release 1.0's routed database (eco/eco.mk).
  The bench case of the fault fails on release 1.0's RTL and passes on the
  patched copy (``make eco_bench``, in CI). Both configurations gave SIGNOFF
  PASS at the release bars in one clean ``make signoff``, and every own check
  of both layouts passed.
- The hand-off of the ECO layout by ``make eco_handoff``, with its views in
  views/eco1 (integration notes, "Release 1.1: the ECO 1 layout").

Open in release 1.1:

- The incremental route of the touched nets alone, with every other wire
  kept. Its best layout, eco1-1, routed 809 nets and left 167
  corner-spacing markers between routed and held nets. The router keeps to
  the spacing of held special wiring but not to its corner spacing. Rounds
  that route the held nets in those markers stood at one to three markers
  (runs/eco1_layout.rst).
- The reset qualification of start_while_busy, optional in ECO 1, was not
  made.
- The GDS files of the two builds of the ECO layout differ as files, while
  the views, the sign-off figures and the records are the same. The GDS
  bytes were not compared further.

Release 1.2
-----------

Release 1.2 is commit 6a1b900, run signoff-11, and it is not signed off on
its leakage goal. It carries ECO 2, which swaps the threshold-voltage flavour
of cells on release 1.1's routed layout to cut leakage, and moves no cell and
no wire (specification, "ECO 2").

A fresh clone of 6a1b900 ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=12`` in one invocation (runs/release_1_2.rst). It rebuilt release 1.0
and ECO 1 and signed both off again (**SIGNOFF PASS** mmse_precoder, 31
checks, and mmse_precoder_eco1, 32 checks), then built ECO 2 on ECO 1's
layout. ECO 2 gave 42,243 of the 60,806 cells that the rule may swap their
RVT twin, the same layout as eco2-1 (runs/eco2_layout.rst). Its sign-off with
signoff/mmse_precoder_eco2.toml passed every check but two:

- The goal leakage_power_mw at most 0.6263 mW (60% of release 1.1's 1.0438
  mW) is missed at 0.9996 mW, a cut of 4.2%, and stands in signoff/pending.
  The seven SRAM models leak 0.902 mW, 86% of release 1.1's figure, and no
  swap reaches them. Even with every cell outside the clock tree and the
  memories in RVT, timing ignored, our own script reads only 6.0% less at
  TT.
- The record check failed in that run, since ECO 2's row of
  runs/signoff.csv was written after 6a1b900 by ``make eco2_record`` on
  layout eco2-1. The sign-off command was run again on signoff-11's build
  from commit 2342e4a, which has the row and otherwise differs only in
  documents and in scripts that the build does not run. It passed the record
  and failed only the leakage goal (31 checks passed).

The cells that the rule may swap leak 61% less at TT (own script, target at
least 50%), and at SS, where leakage is highest, the whole block leaks 20%
less. Setup is +9.6 ps and hold +8.7 ps, power on the workload fell from
56.60 to 55.99 mW (estimate), and every other target holds. Every own check
of the three layouts passed, and release 1.0's and ECO 1's DEF and netlist
came out byte for byte as in signoff-10 and eco1-2. The figures below are
signoff-11's, which equal those of layout eco2-1.

.. list-table:: ECO 2 figures, release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Goal or target
     - Release 1.2 (signoff-11)
     - Release 1.1 (signoff-10)
   * - leakage_power_mw at TT (sign-off, workload)
     - <= 0.6263 mW
     - 0.9996 mW, missed
     - 1.0438 mW
   * - power_mw (estimate)
     - <= 56.601 mW
     - 55.99 mW
     - 56.60 mW
   * - Leakage of the swappable cells at TT (own script)
     - cut >= 50%
     - 26.2 against 67.3 uW, 61%
     -
   * - Leakage at SS, 0.63 V, 100 C (own script)
     -
     - 1,492.1 uW
     - 1,869.0 uW
   * - Setup, func at SS
     - >= +7.3 ps
     - +9.6 ps
     - +8.3 ps
   * - Hold (worst, FF)
     - >= +1.15 ps
     - +8.67 ps
     - +2.15 ps
   * - Every path through a swapped cell at SS
     - >= 20 ps (guard band)
     - 20.0 ps
     -
   * - cells_added, cells_removed, cells_moved, nets_rerouted
     - 0
     - 0, 0, 0, 0
     -
   * - cells_resized
     - <= 60,806
     - 42,243
     -
   * - Cells in RVT, LVT, SLVT
     -
     - 42,124, 19,309, 1,658
     - 0, 61,270, 1,821
   * - Core clock insertion at SS, skew (own check)
     - <= 350 ps, <= 80 ps
     - 271.7 to 341.0 ps, 69.3 ps
     - 271.7 to 341.1 ps, 69.4 ps
   * - Port-register skew at SS
     - <= 44.45 ps
     - 39.1 ps
     - 39.1 ps
   * - SLVT share
     - <= 25%
     - 2.63%
     - 2.89%
   * - Static IR drop
     - <= 3% per rail
     - 1.62% (estimate)
     - 1.63%
   * - Accumulator loops, worst setup at SS
     - >= 0
     - +41.5 ps
     - +256.4 ps
   * - Die area, throughput
     - 29,382.0 um2, <= 4,096 cycles per subband
     - 29,382.0 um2, 3,314
     - 29,382.0 um2, 3,314

.. figure:: eco2_vt.png
   :width: 600px

   Cells of layout eco2-1 by flavour: RVT green, LVT blue, SLVT red, clock
   tree yellow

Open in release 1.2:

- ECO 2's leakage goal is missed at 0.9996 mW and cannot be met by swaps,
  since the SRAM models hold 86% of the figure (signoff/pending;
  specification, "ECO 2", Baseline).
- The ECO 2 plan was not given to a reviewer who had no part in it.
- scripts/integration_figures.sh reads the L and SL views only, so it was not
  run on the ECO 2 layout. The integration notes give ECO 2's figures from
  its sign-off, its own checks and the models' port arcs
  (eco/eco2_view_arcs.py), and the models' insertion figures were not read.
- ECO 2 spent port margin. The input ports ask for up to 68 ps more setup at
  SS in the models, and the outputs take up to 141 ps more at the largest
  load (integration notes, "Release 1.2: the ECO 2 layout").

Open since releases 1.0 to 1.2
------------------------------

These items were open at release 1.2 and still stand at head.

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
