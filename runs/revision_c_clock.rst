Revision C's clock tree: run signoff-18
=======================================

Run signoff-17, revision C's first layout, signed off but missed two
targets of the specification at SS in the own clock tree check: core_clk
insertion up to 369.8 ps against 350 ps, and a core-domain skew of 83.5 ps
against 80 ps (runs/revision_c.rst). Run signoff-18 lays revision C out
again from the tree stage on, with the tree stage of commit 772ba81, and
with the corrected resets comment of constraints/func.sdc (commit 0198c92),
so that the block is laid out once for both changes.

**Run signoff-18 is SIGNOFF PASS with 30 checks, meets every goal, and
passes every own check.** The own clock tree check reads core_clk at 282.8
to 346.0 ps at SS with a skew of 63.1 ps, and 187.0 to 239.9 ps at FF with
52.9 ps (signoff-17: up to 369.8 ps and 83.5 ps at SS). Two changes made
it: the tree stage takes out the builder's balancing pads that bring a
branch past the unpadded ones, and the timing ECO stage swaps the clock
gates of the latest branches to SLVT. The run is not a release.

The cause
---------

The tree builder evens out its branches with chains of delay buffers
(delaybuf_*, 31 on core_clk), which it counts by its own delay model. A
probe read every core_clk clock pin of signoff-17 twice: at the tree stage
with placement parasitics, and in the final layout with extracted wires,
both at SS with derates off, and grouped the pins by the cells on their
path (D for a pad, G for a clock gate, B for any other buffer; from the
pin up to the root):

.. list-table:: Run signoff-17, extracted wires at SS
   :header-rows: 1

   * - Path from the pin up
     - Pins
     - Arrival (mean, latest)
   * - B,B,G,B,D,D,D,D,B,B,B,B: fusion's sample gates (g_stage[*])
     - 512
     - 365.6, 369.8 ps
   * - B,B,B,B,B,B,D,D,D,D,D,B: the register tree
     - 1,649
     - 333.5, 356.9 ps
   * - B,B,B,B,G,B,B,B,B,B,B,B: fusion's sample_clk gate, far leaves
     - 19
     - 334.6, 336.6 ps
   * - B,B,B,G,B,B,B,B,B,B,B: another gate
     - 213
     - 311.4, 316.3 ps
   * - B,B,B,B,G,B,B,B,B,B: fusion's partial_clk gate, no pad
     - 264
     - 300.0, 319.4 ps
   * - all core_clk pins
     - 7,866
     - median 329.6, latest 369.8 ps

The probe read a pad by a name that starts with delaybuf, as
flow/clock_pads.tcl does, so it missed the pads that the builder names
under the hierarchy of their sinks (see the weakness below): of the last
three groups, only partial_clk's 264 pins have no pad at all. The builder's
deepest branches, which its model took for the slowest, arrived at 300 to
335 ps on average, while the five pads ahead
of the register tree's root brought the registers to 333.5 ps on average,
and the four ahead of the sample gates' leaf brought their registers to
365.6 ps. The builder's model counts these branches later against the
unpadded ones than the timer does. The placement estimate itself was 22 to
30 ps later than the extraction on most groups, and 15 to 20 ps on the
sample gates' short subtrees; read sink by sink, this difference is what
the predictions below take from signoff-17.

The change
----------

flow/clock_pads.tcl, called by flow/cts.tcl before the memory gates are
hung, times the built tree with placement parasitics. Its reference is the
median arrival of the sinks that no pad delays. It visits the chains of
pads from the leaves up, and a chain loses its last pad as long as that
brings the mean arrival of the sinks below it closer to the reference.

Two rules of flow/cts.tcl changed beside it:

- A memory gate's tap that leaves the memory late counts twice what an
  early one does. In signoff-17 the memories' gates took the nearest tap,
  and u_csi_bank0's clock pin came at 354.0 ps.
- A clock gate moves up the tree when its registers arrive more than 10 ps
  after the median on average; it was 20 ps.

The tree stage of signoff-18 (placement parasitics, derates of the
constraints on, as the stage reads them)::

   Clock pads: core_clk has 21 pads; 496 of 7866 sinks unpadded, median 356.7 ps
   Clock pads: 1 taken out above delaybuf_30_core_clk (1649 sinks, mean 358.0 ps, was 377.9 ps)
   Clock pads: 1 taken out above delaybuf_16_core_clk (384 sinks, mean 374.5 ps, was 396.1 ps)
   Clock pads: 1 taken out above delaybuf_17_core_clk (512 sinks, mean 358.8 ps, was 374.9 ps)
   Clock pads: 1 taken out above delaybuf_10_core_clk (824 sinks, mean 364.6 ps, was 383.1 ps)
   Clock pads: 1 taken out above delaybuf_4_core_clk (659 sinks, mean 352.1 ps, was 379.6 ps)
   Clock pads: 1 taken out above delaybuf_13_core_clk (1200 sinks, mean 354.8 ps, was 378.3 ps)
   Clock pads: 6 of 21 pads of core_clk taken out
   Clock pads: ring_clk has 1 pads; 49 of 125 sinks unpadded, median 169.6 ps
   Clock pads: 0 of 1 pads of ring_clk taken out
   Clock tree: flops clocked from 331.2 to 393.8 ps, median 359.0 ps

signoff-17's stage read its flops at 331.2 to 413.6 ps, median 372.7 ps.
The memory gates moved 7.8 to 93.1 um (signoff-17: 5.0 to 36.8 um), and 17
late gates moved up (15 in signoff-17). Setup and hold repair of the stage
ended at +5.23 ps and +8.56 ps with 3,124 hold buffers (signoff-17: +4.65
ps, +7.94 ps, 2,250 buffers).

**A weakness of the change.** The pads' names carry the hierarchy of the
sinks they serve (u_lanes/u_fusion/delaybuf_15_core_clk), and
flow/clock_pads.tcl matches ``delaybuf*`` against the whole name, so it
found 21 of the 31 pads: the other 10 stayed in place, and the sinks below
them counted as unpadded in the reference (496 sinks; 264 are truly
unpadded). A probe of the stage with the name's last part matched (scratch
copy, not committed, 3 threads) took 13 of 31 pads out against a reference
of 354.3 ps, and read the same latest pin as the committed stage (344.4 ps
predicted, below) with a median 1.5 ps earlier. The flow keeps the stage
that built this layout; the correction is an open item.

Predictions before detailed routing
-----------------------------------

Each pin's predicted arrival is its arrival in signoff-18's database less
the difference that the same pin showed in signoff-17 between that reading
and the extraction (scratch scripts, not committed):

.. list-table::
   :header-rows: 1

   * - Reading of signoff-18
     - Earliest, median, latest
     - Skew
   * - Tree stage, placement parasitics, less signoff-17's pin differences
     - 286.3, 317.9, 344.4 ps
     - 58.1 ps
   * - Global route, its parasitics, less signoff-17's pin differences
     - 290.9, 321.0, 350.2 ps
     - 59.4 ps

The latest pins of both readings are the register tree's flops next to
u_srs_bank0 (u_srs_bank0/rdata[*]) and 19 registers of fusion's sample_clk
gate (weight_pair[*]), which sit on the two leaves that flow/clock_leaves.tcl
splits for slew and so have one buffer more. Both predictions put the
latest pin within 6 ps of the target, so the layout run went on to routing
with that margin in doubt.

The routed tree and the timing ECO stage
----------------------------------------

Read routed and extracted before the flavour stage (scripts/clock_tree_check.tcl
on 5_route.odb with the flavour stage's extraction, scratch folder)::

   SS core_clk: 7874 clock pins, insertion 282.9 to 350.1 ps, skew 67.2 ps
     latest u_lanes/u_fusion/weight_pair[31]$_DFF_P_/CLK
   FAIL core_clk insertion delay 350.1 ps over 350 ps
   FF core_clk: 7874 clock pins, insertion 187.0 to 239.9 ps, skew 52.9 ps
   PASS clock tree at FF

The global-route prediction had named that pin and figure (350.2 ps). 609
pins were after 340 ps: the 512 registers of fusion's sixteen sample gates
g_stage[*] at about 340 to 346 ps, the 19 of the sample_clk gate on its
split leaves, and ungated registers of the register tree, up to about 346
ps. Every buffer of the tree is SLVT already; the clock gates are ICGx2 in
LVT, the flavour that synthesis gave them, and the flavour stage leaves the
tree alone. The timing ECO stage (flow/eco.tcl, commit f6cc75c) therefore
swaps to SLVT each core_clk gate that clocks a pin later than the target
less 10 ps. On this layout, after the flavour stage::

   ECO skew: core_clk 282.8 to 350.1 ps at SS, skew 67.2 ps
   ECO insertion: 607 core_clk pins after 340 ps, behind 17 clock gates; 17 gates to SLVT; core_clk now 282.8 to 346.0 ps at SS
   ECO after flavour swaps: worst setup 21.0 ps, worst hold 2.5 ps, setup TNS 0.0 ps
   ECO hold round 1: 1 endpoints below 3 ps, 1 buffers so far, worst hold now 4.2 ps

The swaps also brought setup from +16.4 ps to +21.0 ps: the worst path as
routed starts at a register of the sample_clk gate (u_sample_gate), which
now clocks it earlier, and ends behind u_partial_gate, which kept its LVT. The one
hold buffer sent the ECO route session (flow/eco_route.tcl) over the whole
layout, as in signoff-17 (README, open items): its first pass ended with 915 spacing markers on M1 to M3 after 15 minutes,
and the second pass ended with the same 915 and not a wire changed, so the
session was stopped. The stage (commit 26d4660) now tries a flavour swap of
the failing endpoint's driver first, and puts buffers only in front of
endpoints below the hold goal itself (+2.15 ps). The endpoint here, the SI
pin of u_lanes/u_fusion/g_stage[1].even_sample[3] at +2.5 ps at FF, is fed
from spare_48_flop_0 through three RVT hold buffers, so no slower flavour was
left, and it stays for sign-off to judge against the goal. The stage then
wrote 5_eco.odb with its 17 swaps and no net to route again::

   ECO after flavour swaps: worst setup 21.0 ps, worst hold 2.5 ps, setup TNS 0.0 ps
   ECO: 0 cells new or resized
   ECO: 0 nets to route again

Its closing warning (FLW-0127) prints setup as 680.3 ps: the hold swap loop
reuses the variable that held the worst setup slack, so that one line of the
log is wrong; the stage's decisions read the slack before that loop.

The layout run
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Floorplan, placement, scan (0198c92, 4 threads)
     - 59 s, 945 s, 69 s
     - 1.5 GB
     - 3_scan.odb byte for byte signoff-17's
   * - Tree (772ba81, 13 threads)
     - 1,015 s
     - 1.8 GB
     - 6 of 21 pads out; setup +5.23 ps, hold +8.56 ps, 3,124 hold buffers
   * - Global route and repair
     - 1,096 s
     - 2.4 GB
     - setup -47.3 ps before repair, +15.0 ps after; hold +5.05 ps
   * - Detailed route
     - 7,384 s
     - 27.7 GB
     - 23,469 violations after the first pass, 0 after the seventh
   * - Flavour stage: readings before, swaps, readings after
     - 258 s, 1,744 s, 241 s
     - 9.3 GB
     - before: setup +14.9 ps (SS), hold -3.76 ps (FF); after: +16.4 ps,
       +1.02 ps, no slew or capacitance violation
   * - Timing ECO stage (f6cc75c), then its route session
     - 769 s, then stopped after two passes (about 30 minutes)
     - 5.2 GB, 28.3 GB
     - 17 gate swaps, one hold buffer, 915 markers that stayed
   * - Timing ECO stage with the hold swaps of 26d4660 but buffers below
       the margin (working copy, not committed)
     - 803 s, then its route session stopped at once
     - 5.2 GB
     - no hold swap possible, the same hold buffer
   * - Timing ECO stage (26d4660)
     - 790 s
     - 4.6 GB
     - 17 gate swaps, no hold buffer, no net to route again
   * - Final stage, views (13 threads)
     - 120 s, then about 5 minutes
     -
     - 6_final.odb, GDS, SPEF; LEF and Liberty at SS and FF, each corner in
       a session of its own

Each ECO try that led to a route session was stopped by hand with it, and
the make run started again from the ECO stage; the views are those of
the second make run, with the run name signoff-18.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=13`` at commit 26d4660 with
the views copied to views/, about 23 minutes with the own checks beside it::

   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C, signoff-17
     - Revision C, signoff-18
   * - Setup in func at SS, shift at SS
     - +21.0 ps, +646.7 ps
     - +21.0 ps, +647.0 ps (goal +20)
   * - Hold at FF, at SS
     - +8.05 ps, +25.3 ps
     - +2.53 ps, +15.6 ps (goal +2.15)
   * - Power, leakage on the workload at TT
     - 56.324, 0.9946 mW
     - 56.394, 0.9947 mW (goals 56.601, 1.0005)
   * - Placed cells, cell area
     - 63,361, 8,837.0 um2
     - 64,275, 8,902.8 um2
   * - Hold buffers (scripts/hold_buffers.tcl)
     - 2,283
     - 3,198 (3,124 of the tree stage, 74 of global route)
   * - SLVT share (own check)
     - 2.17%, 1,375 cells
     - 2.08%, 1,334 cells (RVT 44,744, LVT 18,197)
   * - Wire length
     - 390,297 um
     - 390,307 um
   * - Static IR drop, VDD and VSS
     - 1.69%, 0.72%
     - 1.69%, 0.75%
   * - Port-register skew at SS (sign-off)
     - 39.4 ps
     - 31.3 ps (at most 44.45)
   * - Clock-pin slew at TT (sign-off)
     - 35.2 ps
     - 34.0 ps
   * - Worst signal slew at SS (sign-off)
     - 298.7 ps
     - 300.3 ps (at most 320)
   * - core_clk insertion at SS, skew (own check)
     - 286.3 to 369.8 ps, 83.5 ps: **failed**
     - 282.8 to 346.0 ps, 63.1 ps: PASS
   * - core_clk insertion at FF, skew (own check)
     - 187.3 to 246.6 ps, 59.3 ps
     - 187.0 to 239.9 ps, 52.9 ps: PASS
   * - ring_clk insertion at SS (own check)
     - 127.9 to 144.7 ps
     - 128.3 to 145.0 ps
   * - Accumulator loops, worst setup at SS, hold at FF (own check)
     - +30.8 ps, +65.2 ps
     - +26.2 ps, +64.1 ps

The latest clock pin at SS is u_srs_bank0/rdata[57], a register of the
register tree, and the earliest u_lanes/g_lane[1].u_lane/operand_a[26]. Hold
at FF (+2.53 ps) is the one endpoint that the ECO stage left between the
goal and its margin, and sign-off reads it 0.38 ps over the goal.

Own checks: PASS SLVT share, XCHECK PASS, LEF PINS PASS 313 pins, SPARE DRY
RUN PASS, PASS clock tree at SS and FF, PASS accumulator loops at SS and FF,
and the floorplan check (8,708 checks, 0 failed). The scan shift simulation
failed at first with ``SCAN FAIL the netlist does not build``: the kit's
Liberty gives the clock gate a state table that the script's yosys models
skip, so the netlist's 17 SLVT gates had no model. scripts/scan_shift_sim.sh
now gives the project's own gate model (tb/models) to the RVT and SLVT
names too; run again on the same netlist it gave ``SCAN PASS 7983 flops on 8 chains``.

Interface views
---------------

The abstract LEF equals signoff-17's but for its first line. Against
release 2.0's views, scripts/view_arcs.py --new finds 922 common arcs, of
which 615 moved by more than 10 ps at SS and 258 at FF, and 213 and 15 by
more than 25 ps (runs/signoff-18_arcs_ss.txt and runs/signoff-18_arcs_ff.txt
list those). Against signoff-17's views 680 moved by more than 10 ps at SS
and 503 at FF. The views keep the arc ring_rst_n setup to core_clk (-232.4
ps at SS and -169.2 ps at FF, rise).

Not done: a release run from a clean clone of one commit.
