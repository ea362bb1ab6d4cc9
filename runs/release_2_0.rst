Release 2.0: revision B, runs signoff-12 to signoff-15
=======================================================

Revision B is the new base layout (specification, "Revision B"): ECO 1's
SUBBANDS read pair in the RTL, 97 clusters of LVT spare cells placed and fixed
before global placement, the threshold-voltage swaps of ECO 2 as a flow stage
after detailed routing, and the same outline, pins and memories.

- signoff-12 built it stage by stage on 12 threads and recorded its figures.
- signoff-13, the first release run at 219911f, failed the power goal
  (56.834 mW against 56.601) and the rebuilt views, since its layout was not
  signoff-12's.
- signoff-14 (``make signoff SIGNOFF_FLAGS=--record THREADS=12`` at b67c50d)
  built the layout with the fixes below: mirroring that repeats, a clock tree
  without dummy loads, timing ECO margins at the goals, and shift hold in the
  flavour stage. It met every goal, and its views and record went into the
  release commit 0fc7a6c.
- signoff-15 is the release run at 0fc7a6c.

**Release 2.0 is commit 0fc7a6c with run signoff-15.**

The release run
---------------

A fresh clone of commit 0fc7a6c was made beside the project's own checkout,
so that the sign-off command finds the locked limits, and ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME, from 21:51 UTC on 2026-12-23,
for 7,575 s (2 h 6 min, 26.6 GB at most), the own checks included; a
local CI run shared the machine for its first 25 minutes. The sign-off
command ended::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 102 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

and the own checks printed XCHECK PASS, PASS SLVT share, PASS clock tree and PASS accumulator loops at SS and FF, LEF PINS PASS 313 pins, SPARE DRY RUN PASS and SCAN PASS 7980 flops on 8 chains. The views it built equal the committed ones (the rebuilt check passed), and the record check compared its figures with signoff-14's.

Every database up to the tree stage was equal to signoff-14's byte for byte,
the global-route DEF was equal, and the flavour stage's readings before the
swaps were equal to the last digit. scripts/gds_compare.py on signoff-14's
and signoff-15's GDS::

   structures in both: 197, identical 197, same elements in another order 0, content differs 0
   BGNSTR dates differ in 0 of 197 structures in both
   GDS SAME

Stage times and peak memory of signoff-14, 12 threads (the flavour stage's
first try, which stopped on its readings, is left out):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis, floorplan with spares, placement, scan, clock tree
     - 164 s, 38 s, 496 s, 32 s, 234 s
     - 1.8 GB
   * - Global route and repair
     - 459 s
     - 2.4 GB
   * - Detailed route
     - 3,612 s, with other runs beside it
     - 26.3 GB
   * - Flavour stage: readings before, swaps, readings after
     - 130 s, 926 s, 137 s
     - 9.6 GB
   * - Timing ECO stage, fill, GDS, SPEF
     - 276 s, 72 s
     - 3.3 GB
   * - Views, sign-off command and own checks
     - about 20 minutes
     -

Before and after
----------------

Sign-off figures of signoff-14, against release 1.1 (signoff-10, layout
eco1-2), release 1.2 (signoff-11, layout eco2-1) and the first revision B
candidate (signoff-12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - signoff-12
     - Release 2.0 (signoff-14)
   * - Setup, func at SS (goal +20 ps)
     - +8.3 ps
     - +9.6 ps
     - +21.0 ps
     - +21.0 ps
   * - Hold, worst (FF) (goal +2.15 ps)
     - +2.15 ps
     - +8.67 ps
     - +4.23 ps
     - +6.78 ps
   * - leakage_power_mw at TT (goal 1.0005 mW)
     - 1.0438 mW
     - 0.9996 mW
     - 0.9984 mW
     - 0.9926 mW
   * - power_mw on the workload (goal 56.601 mW)
     - 56.601 mW
     - 55.988 mW
     - 56.837 mW, missed
     - 56.278 mW
   * - Clock power on the workload (sign-off's figure)
     -
     -
     - 6.702 mW
     - 6.150 mW
   * - Cell area, wire length
     - 8,739 um2, 382,341 um
     - 8,739 um2, 382,341 um
     - 8,934.5 um2, 386,630 um
     - 8,862.5 um2, 386,149 um
   * - Placed cells (no taps, fill or memories)
     - 63,091
     - 63,091
     - 64,600, of them 1,455 spares
     - 63,820, of them 1,455 spares
   * - Cells in RVT, LVT, SLVT
     - 0, 61,270, 1,821
     - 42,124, 19,309, 1,658
     - 44,213, 18,769, 1,618
     - 44,485, 18,119, 1,216 (1.91% SLVT)
   * - Hold buffers
     - 2,898
     - 2,898
     - 2,966
     - 2,905
   * - core_clk insertion and skew at SS (own check)
     - 271.7 to 341.1 ps, 69.4 ps
     - 271.7 to 341.0 ps, 69.3 ps
     - 290.1 to 348.2 ps, 58.1 ps
     - 289.0 to 345.5 ps, 56.4 ps
   * - Port-register skew at SS
     - 39.1 ps
     - 39.1 ps
     - 27.2 ps
     - 24.4 ps
   * - Worst signal slew at SS
     - 308.2 ps
     -
     - 296.3 ps
     - 299.3 ps
   * - Static IR drop, VDD (estimate)
     - 1.63%
     - 1.62%
     - 2.28%
     - 2.21%
   * - Accumulator loops, worst setup at SS
     - +256.4 ps
     - +41.5 ps
     - +32.4 ps
     - +38.8 ps
   * - Throughput
     - 3,314 cycles
     - 3,314 cycles
     - 3,314 cycles
     - 3,314 cycles

The 780 fewer placed cells than in signoff-12 are mostly the 715 dummy-load
inverters that the tree no longer has.

Leakage by corner, own script (``make leakage``: scripts/leakage.tcl, default
input states, all cells but taps and fill), on signoff-14's final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Memories
     - RVT (44,485 cells)
     - LVT (16,664)
     - SLVT (1,216)
     - Spares (1,455)
     - Total
   * - TT
     - 902.3 uW
     - 4.99 uW
     - 16.39 uW
     - 46.90 uW
     - 1.43 uW
     - 972.0 uW
   * - SS, 0.63 V, 100 C
     - 902.3 uW
     - 68.85 uW
     - 158.60 uW
     - 310.91 uW
     - 13.96 uW
     - 1,454.6 uW
   * - FF
     - 902.3 uW
     - 3.91 uW
     - 8.91 uW
     - 28.82 uW
     - 0.78 uW
     - 944.7 uW

Release 1.2 read 977.5 uW at TT and 1,492.1 uW at SS with the same script,
and signoff-12 976.5 and 1,481.2 uW. The SLVT cells are mostly the clock
tree's BUFx12 (1,157 of 1,216), which the flavour rule leaves alone, and they
give two thirds of the cells' leakage at TT.

Power goal
----------

The goal is release 1.1's 56.601 mW on the workload (specification,
"Revision B", Goals). Three attempts were made.

1. The plan's layout (signoff-12, signoff-13): 56.837 and 56.834 mW.
   Sign-off's power of each instance (power/instances.tsv) gives 0.264 mW to
   the 194 spare flops, nearly all of it internal power at their clock pins,
   since they hang on ungated leaves and see every clock edge, as the plan
   asks (design review, B2). A spare flop draws 1.36 uW against 0.51 to 0.62
   uW for a design flop of the same cell, most of which sit behind clock
   gates. The SDFHx1 tables give the same clock-pin energy whichever value D
   is tied to, so the tie does not help.
2. Spare flops on the existing leaves (judged at the tree stage, not
   adopted). In signoff-12, 25 of the ungated tree's 197 leaves had spares
   for half their sinks or more, and their buffers drew 0.388 mW. The trial
   took the spare flops' clock pins off before the tree was built and put
   each on an ungated leaf of its own domain afterwards. On signoff-12's scan
   database, with scripts/clock_power.tcl (TT, placement estimates, every
   clock toggling) and the flow's insertion reading at SS:

   .. list-table::
      :header-rows: 1

      * - Rule for the leaf
        - Tree power, ungated tree
        - Core clock insertion (flow, SS)
        - What went wrong
      * - signoff-12 as built
        - 14.23 mW, 3.42 mW
        - 315.4 to 373.9 ps
        -
      * - nearest register or gate pin
        - 14.15 mW, 2.94 mW
        - 230.0 to 429.6 ps
        - spares joined a memory gate's tap 140 ps early, and a leaf that
          took a row of clusters was split and ran 50 ps late
      * - nearest pin, scored by arrival as well
        - not read
        - not read
        - spares sent up to 98 um away, 13 leaves split for slew
      * - nearest leaf within 15 ps of the median, four spares a leaf
        - not read
        - not read
        - up to 100 um away, 17 leaves split

   The tree builder without the spares also made the gated branches later
   (flops up to 419 ps before the late-gate rule, against 387 ps). Clusters
   far from any ungated register need a leaf of their own, so the trial was
   dropped; cts.tcl keeps the spares as sinks of the tree.
3. No dummy loads in the tree (signoff-14, adopted, 374ec01). The tree
   builder had hung 715 dummy-load inverters on its leaves, which drive
   nothing and drew 0.245 mW of the workload's power, and their pins loaded
   the leaf buffers on top. With -dont_use_dummy_load on signoff-12's scan
   database the tree's own power fell by 0.58 mW with every clock toggling,
   the core clock's skew went from 58.5 to 52.0 ps at the same latest
   arrival, and hold repair added 2,863 buffers in place of 2,944. Built
   through to sign-off, signoff-14 read 56.278 mW, 0.323 mW under the goal:
   sign-off's clock power fell from 6.702 to 6.150 mW, and the rest moved by
   less than 0.01 mW. The spare flops still draw their 0.26 mW.

The goal passes, and signoff/pending has no row left.

Two builds of one layout
------------------------

The first release run, signoff-13 at 219911f, did not rebuild signoff-12's
layout, although both ran the same scripts on the same inputs with 12
threads. The DEF of the floorplan and of the global placement were equal
byte for byte, and after the placement stage three cells had another
orientation::

   <     - u_inversion/u_sequencer/_2340_ NOR2x1_ASAP7_75t_L + PLACED ( 123174 114210 ) S ;
   >     - u_inversion/u_sequencer/_2340_ NOR2x1_ASAP7_75t_L + PLACED ( 123174 114210 ) FS ;

Global route then added 21 hold buffers instead of 22, the detailed router
started from 23,136 markers instead of 23,110, and the flavour stage swapped
another set of cells. The Liberty views of signoff-13 differed from the
committed ones in 379 entries at SS and 255 at FF, and the abstract LEF was
equal.

Cause. The placer's optimize_mirroring, which the placement and tree stages
ran after their last legalization, builds its list of nets from a map that
the nets' addresses order, and sorts it by half-perimeter with an unstable
sort (OpenROAD's src/dpl/src/OptMirror.cpp). Nets of equal length therefore
come in an order that depends on where the session allocated them, and the
greedy flips that follow depend on that order. A session that has just run
a multithreaded global placement or tree allocates differently from one that
only read a database, which is why seven reruns of the placement stage's
tail from signoff-12's global-placement database all repeated signoff-12.

Fix (e58195f). flow/mirror.tcl does the same greedy step in an order that
depends only on the layout: nets by half-perimeter, longest first, then by
name; cells with a pin on the edge of a net's box in that order, each once;
and a flip kept only where the half-perimeter of the cell's nets falls. It
takes 7 s. Evidence, on this machine with 12 threads:

- two placement stages from signoff-12's floorplan, run side by side, wrote
  identical 3_place.odb files, byte for byte;
- a second tree stage from run signoff-14's 3_scan.odb wrote a 4_cts.odb
  identical to signoff-14's, byte for byte;
- a second global-route stage from signoff-14's 4_cts.odb wrote the same
  DEF and the same routing guides for every net as signoff-14's; the two
  databases still differ in 723 bytes, which lie in the library section
  (from the BUFx4f_ASAP7_75t_L master on) and not in any placement, net or
  guide. They were not traced further.

We also found that each detailed_placement sets every movable cell back to
its row's orientation: signoff-12's final database has no mirrored cell
besides the 1,147 fixed ones. The mirroring of the placement stage is
therefore undone by the scan stage, and that of the tree stage steers only
the global route and its repair, which come before the route stage's
legalization. Mirroring after the last legalization was not tried.

Flavour stage
-------------

In signoff-14 the stage swapped 44,624 of 59,594 candidates (44,460 LVT to
RVT, 25 SLVT to RVT, 139 SLVT to LVT). It kept the 1,284 clock-tree cells,
1,455 spares, 316 port registers and 1,171 cells on port paths::

   Worst path through a swapped cell, setup at SS in func
     control     55.3 ps, band 55 ps, through u_inversion/u_sequencer/_1473_
     other       21.0 ps, band 21 ps, through u_lanes/u_fusion/g_part\[0\].u_product/_2547_
   Setup at SS: 14.94 ps before, 17.76 ps after
   Hold at FF: 0.62 ps before, 6.78 ps after
   Leakage at SS of the block: 1858.1 uW before, 1453.6 uW after (-21.8%)

Its first try stopped on its own readings, as the rule asks, since shift hold
at FF had fallen by 0.03 ps::

   Flavour readings after: shift FF setup 776.97 hold 8.04 slew 0 capacitance 0
   [WARNING FLW-0164] Flavour readings after: shift hold at FF fell from 8.07 to 8.04 ps
   [ERROR FLW-0165] Flavour readings after: 1 failures

The stage's hold rounds had timed func only, where a scan path keeps func's
budgets. It now reads the shift constraints after func's, as the readings
do, and gives back cells on every shift path at FF below shift's worst hold
before the stage; func's rounds run again after any give-back (b67c50d). On
the same routed database the second try gave 4 cells back in shift and none
in func, and passed::

   Flavour shift pass 1, hold round 1, 4 cells given back against 8.07 ps, 0 paths with none to give
   Flavour readings after: func SS setup 17.76 hold 23.13 slew 0 capacitance 0
   Flavour readings after: func FF setup 209.42 hold 6.78 slew 0 capacitance 0
   Flavour readings after: shift SS setup 651.71 hold 31.35 slew 0 capacitance 0
   Flavour readings after: shift FF setup 776.97 hold 8.08 slew 0 capacitance 0

In signoff-12 the readings had failed on a bad input as well, a copy with 543
more LVT cells of u_inversion/u_sequencer in RVT ("a path through swapped
cell pin u_inversion/u_sequencer/place1608/A keeps -154.0 ps, below the
control band of 55 ps").

Timing ECO stage
----------------

signoff-14 routed at +14.9 ps of setup in func at SS and +0.6 ps of hold at
FF. With margins of 1 ps the ECO stage would have passed a layout below the
setup goal on unchanged, so its margins are now the goals plus the 1 ps step
between the flow's reading and sign-off's: 21 and 3.15 ps (b67c50d). After
the flavour stage one endpoint stood below 21 ps,
u_inversion/u_coef_store/read_data[24] at 17.8 ps, behind u_lanes/_3025_, an
INVx1 with 12 loads and 170 ps of slew. Repair gave one cell a faster flavour,
which needs no routing, and the endpoint read +24.5 ps on the same
extraction; sign-off read +21.0 ps as the worst setup of the block.

Worst paths
-----------

The worst setup paths at SS sit on the flavour stage's 21 ps band (from
runs/signoff-14_timing.txt)::

   core_clk         +21.0 ps  u_lanes/u_fusion/csi_sample[1]$_DFF_P_ -> u_lanes/u_fusion/partial_carry[21]$_DFF_P_
   core_clk         +21.0 ps  u_lanes/u_fusion/srs_sample[21]$_DFF_P_ -> u_lanes/u_fusion/partial_carry[55]$_DFF_P_
   core_clk         +21.0 ps  u_lanes/u_fusion/srs_sample[40]$_DFF_P_ -> u_lanes/u_fusion/partial_sum[83]$_DFF_P_

The first launches from fusion's sample-gate leaf at 321.9 ps and captures at
291.1 ps, 30.8 ps later, where release 1.0's worst path had 49.9 ps. The
late-gate rule moved four gates of the coefficient store (32 registers each,
22 to 23 ps late) and not the sample gate (specification, "Revision B",
Clock tree). The worst hold paths at FF, +6.8 to +8.6 ps, run from spare
flops along their chains into scan inputs.

Spare cells
-----------

97 clusters, 93 on core_clk and 4 on ring_clk, 1,455 cells with 189.5 um2,
moving starting utilization from 51.9% to 52.6%. Every spare flop is on a
chain: the shift simulation passed 7,980 flops on 8 chains (release 1.0 had
7,786). The dry run of ECO 1's eight holding flops on ring-area spares
(``make spare_dry_run``) on signoff-14's layout::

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
(the core spares as a bad input), the check failed in signoff-12 with "SPARE
DRY RUN FAIL 8 of 8 holding flops have no spare on a ring_clk leaf and chain
7".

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

- The GDS of signoff-15 equals signoff-14's by
  scripts/gds_compare.py (above); the two routed databases were not
  compared byte for byte.
- The second global-route stage differs from signoff-14's in 723 bytes of
  its database outside any placement, net or guide, and the cause was not
  traced.
- Mirroring after the route stage's last legalization was not tried.
- The trial that hung the spare flops on existing leaves was judged at the
  tree stage only, and its later variants were stopped before their timing
  was read.
- scripts/clock_power.tcl reads every clock toggling with placement
  estimates; its figures compare trees and are not the workload's power.
- ``make handoff`` was not run on signoff-15's build.
