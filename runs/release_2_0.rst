Release 2.0: revision B, runs signoff-12 and signoff-13
=======================================================

Revision B is the new base layout (specification, "Revision B"): ECO 1's
SUBBANDS read pair in the RTL, 97 clusters of LVT spare cells placed and fixed
before global placement, the threshold-voltage swaps of ECO 2 as a flow stage
after detailed routing, and the same outline, pins and memories. Run
signoff-12 built it stage by stage on 12 threads and recorded its figures
(``make signoff SIGNOFF_FLAGS=--record``). Run signoff-13, the release run,
rebuilt it from a clean clone of the release candidate 219911f.

**Release 2.0 is commit 219911f, run signoff-13, and it is not signed off.**
The release run passed 29 checks and every own check, and failed two: the
plan's power goal (56.834 mW against 56.601) and the rebuilt views, since
its layout is not signoff-12's. Both stand in signoff/pending.

The release run
---------------

A fresh clone of commit 219911f was made beside the project's own checkout,
so that the sign-off command finds the locked limits, and ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME, from 15:41 UTC on 2026-12-23,
for 6,257 s (1 h 44 min, 26.4 GB at most), the own checks included. The
sign-off command ended::

   FAIL  rebuilt      1 of 3 items passed, 0 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mmse_precoder (not signed off): 29 passed; failed: rebuilt, goals; not applicable: frozen, antenna, levels

and the own checks printed check_floorplan 8,673 checks and 0 failed, XCHECK
PASS, PASS SLVT share, PASS clock tree and PASS accumulator loops at SS and
FF, LEF PINS PASS 313 pins, SPARE DRY RUN PASS, the hold buffers by endpoint,
and SCAN PASS 7980 flops on 8 chains. The goals of setup (+21.0 ps), hold
(+4.38 ps) and leakage (0.9982 mW) passed. Every figure lies within 2% of
signoff-12's record.

.. list-table:: Stage times and peak memory of signoff-13, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis, floorplan with spares, placement, scan, clock tree
     - 139 s, 35 s, 534 s, 35 s, 234 s
     - 1.5 GB
   * - Global route and repair
     - 424 s
     - 2.4 GB
   * - Detailed route
     - 2,818 s
     - 26.4 GB
   * - Flavour stage: readings before, swaps, readings after
     - 103 s, 727 s, 133 s
     - 8.9 GB
   * - Timing ECO stage, fill, GDS, SPEF
     - 221 s, 55 s
     - 2.3 GB
   * - Views, sign-off command and own checks
     - about 21 minutes
     -

Two builds of one layout
------------------------

The release run's layout is not signoff-12's, although both ran the same
scripts on the same inputs with 12 threads. The DEF of the floorplan and of
the global placement are equal byte for byte. After the placement stage's
detailed placement and optimize_mirroring, three cells have another
orientation::

   <     - u_inversion/u_sequencer/_2340_ NOR2x1_ASAP7_75t_L + PLACED ( 123174 114210 ) S ;
   >     - u_inversion/u_sequencer/_2340_ NOR2x1_ASAP7_75t_L + PLACED ( 123174 114210 ) FS ;

(and u_lanes/g_lane[1].u_lane/u_imaginary/_3707_ and
u_lanes/u_fusion/g_part[2].u_product/_2859_). Every later stage followed from
there: global route added 21 hold buffers instead of 22, the detailed router
started from 23,136 markers instead of 23,110, and the flavour stage swapped
another set of cells. Seven more runs of the placement stage's tail (repair,
detailed placement and mirroring) from signoff-12's global-placement database,
with one and two threads, all gave signoff-12's result (HPWL 276,914.6 um
against signoff-13's 276,914.3), so the step does not repeat when it runs in
the session that placed the cells and we have not found why. It is not fixed.

scripts/gds_compare.py on the two GDS files::

   structures in both: 211, identical 210, same elements in another order 0, content differs 1
     mmse_precoder: content differs, .../dev-build/pnr/6_final.gds has BOUNDARY 110584, PATH 557309, SREF 1204965, TEXT 313 and .../release_2_0/build/pnr/6_final.gds has BOUNDARY 110302, PATH 557601, SREF 1205017, TEXT 313
   BGNSTR dates differ in 0 of 211 structures in both
   GDS DIFFERS: 5 structures only in .../dev-build/pnr/6_final.gds, 2 structures only in .../release_2_0/build/pnr/6_final.gds, 1 structure with other content, structure order

So the GDS now carries no dates (flow/gds_undated.py), every cell layout that
both use is the same, and the top structure differs because the layouts do.
The five and two structures in one file alone are SLVT cells that only one of
the two layouts uses. The Liberty views of signoff-13 differ from the
committed ones in 379 entries at SS and 255 at FF (for example csi_valid's
rise constraint at FF, 130.3 against 128.4 ps), and the abstract LEF is equal.


Before and after
----------------

Sign-off figures of signoff-12, against release 1.1 (signoff-10, layout
eco1-2) and release 1.2 (signoff-11, layout eco2-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - Setup, func at SS (goal +20 ps)
     - +8.3 ps
     - +9.6 ps
     - +21.0 ps
   * - Hold, worst (FF) (goal +2.15 ps)
     - +2.15 ps
     - +8.67 ps
     - +4.23 ps
   * - leakage_power_mw at TT (goal 1.0005 mW)
     - 1.0438 mW
     - 0.9996 mW
     - 0.9984 mW
   * - power_mw on the workload (goal 56.601 mW)
     - 56.601 mW
     - 55.988 mW
     - 56.837 mW, missed
   * - Cell area, wire length
     - 8,739 um2, 382,341 um
     - 8,739 um2, 382,341 um
     - 8,934.5 um2, 386,630 um
   * - Placed cells (no taps, fill or memories)
     - 63,091
     - 63,091
     - 64,600, of them 1,455 spares
   * - Cells in RVT, LVT, SLVT
     - 0, 61,270, 1,821
     - 42,124, 19,309, 1,658
     - 44,213, 18,769, 1,618 (2.50% SLVT)
   * - Hold buffers
     - 2,898
     - 2,898
     - 2,966
   * - core_clk insertion and skew at SS (own check)
     - 271.7 to 341.1 ps, 69.4 ps
     - 271.7 to 341.0 ps, 69.3 ps
     - 290.1 to 348.2 ps, 58.1 ps
   * - Port-register skew at SS
     - 39.1 ps
     - 39.1 ps
     - 27.2 ps
   * - Worst signal slew at SS
     - 308.2 ps
     -
     - 296.3 ps
   * - Static IR drop, VDD (estimate)
     - 1.63%
     - 1.62%
     - 2.28%
   * - Accumulator loops, worst setup at SS
     - +256.4 ps
     - +41.5 ps
     - +32.4 ps
   * - Throughput
     - 3,314 cycles
     - 3,314 cycles
     - 3,314 cycles

Leakage by corner, own script (scripts/leakage.tcl, default input states, all
cells but taps and fill), on signoff-12's final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Memories
     - RVT (44,213 cells)
     - LVT (17,314)
     - SLVT (1,618)
     - Spares (1,455)
     - Total
   * - TT
     - 902.3 uW
     - 4.95 uW
     - 17.03 uW
     - 50.83 uW
     - 1.43 uW
     - 976.5 uW
   * - SS, 0.63 V, 100 C
     - 902.3 uW
     - 68.34 uW
     - 164.31 uW
     - 332.30 uW
     - 13.96 uW
     - 1,481.2 uW
   * - FF
     - 902.3 uW
     - 3.88 uW
     - 9.28 uW
     - 31.48 uW
     - 0.78 uW
     - 947.7 uW

Release 1.2 read 977.5 uW at TT and 1,492.1 uW at SS with the same script.
The SLVT cells are the clock tree's BUFx12 (1,525 of 1,618), which the rule
leaves alone, and they give two thirds of the cells' leakage at TT.

Flavour stage
-------------

The stage swapped 44,397 of 59,631 candidates (44,183 LVT to RVT, 30 SLVT to
RVT, 184 SLVT to LVT) in 25 rounds of give-back and one hold round, in 843 s
and 9.8 GB. It kept the 1,999 clock-tree cells, 1,455 spares, 317 port
registers and 1,198 cells on port paths::

   Worst path through a swapped cell, setup at SS in func
     control     55.1 ps, band 55 ps, through u_inversion/u_sequencer/_2103_
     other       21.0 ps, band 21 ps, through u_lanes/u_fusion/place2668
   Setup at SS: 23.41 ps before, 21.01 ps after
   Hold at FF: 2.35 ps before, 4.23 ps after
   Leakage at SS of the block: 1891.6 uW before, 1479.9 uW after (-21.8%)

The readings after the stage, both modes at SS and FF::

   Flavour readings after: func SS setup 21.01 hold 3.74 slew 0 capacitance 0
   Flavour readings after: func FF setup 206.73 hold 4.23 slew 0 capacitance 0
   Flavour readings after: shift SS setup 651.69 hold 31.91 slew 0 capacitance 0
   Flavour readings after: shift FF setup 776.91 hold 11.29 slew 0 capacitance 0

The timing ECO stage then read setup +21.0 ps and hold +3.7 ps with its own
constraints and found nothing to repair. On a bad input, a copy of the
stage's database with 543 more LVT cells of u_inversion/u_sequencer in RVT,
the readings failed as they must::

   [WARNING FLW-0164] Flavour readings after: a path through swapped cell pin u_inversion/u_sequencer/place1608/A keeps -154.0 ps, below the control band of 55 ps
   [ERROR FLW-0165] Flavour readings after: 3 failures

Worst paths
-----------

The worst setup paths at SS all sit on the stage's 21 ps band (from
runs/signoff-12_timing.txt)::

   core_clk         +21.0 ps  u_lanes/u_fusion/weight_pair[3]$_DFF_P_ -> u_lanes/u_fusion/partial_sum[86]$_DFF_P_
   core_clk         +21.0 ps  u_lanes/g_lane[1].u_lane/operand_a[2]$_DFF_P_ -> u_lanes/g_lane[1].u_lane/partial_sum_im[8]$_DFF_P_
   core_clk         +21.0 ps  u_inversion/u_datapath/b_operand[2]$_DFF_P_ -> u_inversion/u_datapath/u_fma/s1_product_carry[18]$_DFF_P_

The first launches from fusion's sample-gate leaf at 330.7 ps and captures at
301.1 ps, 29.6 ps later, where release 1.0's worst path had 49.9 ps. The
late-gate rule did not act on that gate (specification, "Revision B", Clock
tree). The worst hold paths at FF are +4.2 ps into a scan input of fusion and
+7.9 ps from the spare flop spare_90_flop_0 on its chain.

Spare cells
-----------

97 clusters, 93 on core_clk and 4 on ring_clk, 1,455 cells with 189.5 um2,
moving starting utilization from 51.9% to 52.6%. Every spare flop is on a
chain: the shift simulation passed 7,980 flops on 8 chains (1,122 to 1,124 on
chains 0 to 6 and 124 on the ring's chain 7, where release 1.0 had 7,786).
The dry run of ECO 1's eight holding flops on ring-area spares
(``make spare_dry_run``)::

   u_ring/u_registers/subbands_high\[0\]$_SDFFE_PP0P_ spare_93_flop_0   23.7 um clknet_3_3__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[1\]$_SDFFE_PP0P_ spare_94_flop_1   23.7 um clknet_3_2__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[2\]$_SDFFE_PP0P_ spare_93_flop_1   24.5 um clknet_3_2__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[3\]$_SDFFE_PP0P_ spare_94_flop_0   26.9 um clknet_3_2__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[4\]$_SDFFE_PP0P_ spare_96_flop_0   31.3 um clknet_3_3__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[5\]$_SDFFE_PP0P_ spare_95_flop_0   28.5 um clknet_3_2__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[6\]$_SDFFE_PP0P_ spare_95_flop_1   26.5 um clknet_3_3__leaf_ring_clk_regs  ring_clk 7
   u_ring/u_registers/subbands_high\[7\]$_SDFFE_PP0P_ spare_96_flop_1   28.3 um clknet_3_2__leaf_ring_clk_regs  ring_clk 7
   SPARE DRY RUN PASS 8 holding flops on ring-area spares, each on a ring_clk leaf and chain 7

Each spare's clock leaf and chain already serve, but the spares stand 24 to
31 um away, against the plan's detour of about 15 um: the untimed trial
placement put the ring's densest group at 65.6 um north, and timing-driven
placement puts the ring's registers near 86 um. With SPARE_DOMAIN=core_clk
(the core spares as a bad input), the check failed with "SPARE DRY RUN FAIL 8
of 8 holding flops have no spare on a ring_clk leaf and chain 7".

Power goal
----------

power_mw is 56.837 mW against release 1.1's 56.601 mW. Sign-off's power of
each instance (power/instances.tsv) gives 0.265 mW to the spare cells, nearly
all of it the internal power of the 194 spare flops, which are clocked on
ungated leaves at every cycle of the workload, as the plan asks (design
review, B2). Without them the block would read about 56.57 mW. This was one
attempt, and the item stands in signoff/pending with its figure and cause.

How the layout came about
-------------------------

The plan, its goals and the review rows were committed (ec0453e) before the
first full run of revision B. Trial runs of the floorplan and placement
stages, which tried the spare script, came before that commit. Four faults of the new stages showed up on the
way to signoff-12, each at its stage, and each was fixed before the release
candidate:

- The spares' tie nets took the names of their tie cells
  (spare_0_tie_high), and Yosys refused the netlist, since a Verilog module
  cannot hold a cell and a wire of one name ("Cannot add cell
  \spare_0_tie_high because a signal with the same name was already
  created"). Found by the sign-off command's structure and equivalence checks
  on a stitched trial database, before any routing. The nets are now
  spare_N_low and spare_N_high, and structure, equiv, crossings, gatesim and
  rtl then passed on that database.
- The clock tree stage stopped with "Attempt to destroy dont_touch instance
  spare_0_buf_0": the scan restitch removes every buffer with no load, and a
  spare BUFx2 has none. The restitch now leaves spare_* alone. The dont_touch
  on the spare gates is what caught it.
- The first placement with dont_touch on every spare stopped in repair with
  RSZ-3006 (a dont_touch load on scan_en blocks its buffering). The spare
  flops are now left touchable in the stages before routing.
- The first flavour stage timed scan_en held at 0 and swapped the scan enable
  tree to RVT. The timing ECO stage, which times scan_en free from the mean
  clock arrival, then read -75.8 ps from scan_en to the ring's registers, wrote
  an edit database with no change and started a full detailed route of 26 GB,
  which was stopped. The flavour stage now times the test controls as the ECO
  stage does (5,763 paths below a band in its first round, against 5,660), and
  the ECO stage writes its copy as the final database when no net needs
  routing. On the same routed database the stage then gave 44,397 swaps and
  the ECO stage found nothing to repair.

What was not run
----------------

The power goal had one attempt. No attempt was made that keeps the spares
clocked and cuts power elsewhere. The placement stage's mirroring was not
traced inside its session. ``make handoff`` was run on signoff-12's build,
not on signoff-13's. The static IR drop on VDD rose from 1.63% to 2.28% and
its cause was not traced.
