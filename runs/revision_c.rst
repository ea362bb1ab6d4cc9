Revision C: run signoff-17
==========================

Revision C is the base layout after release 2.0 (specification, "Revision
C"). Its RTL adds STATUS bits 1 and 2, from ECO 3's patches, and a core_clk
synchronizer of ring_rst_n that keeps the core side of both crossings idle
while the pin reads low. Flow, constraints, outline, pins, memories and spare
cells are revision B's.

**Run signoff-17 is SIGNOFF PASS with 30 checks and meets every goal, but
its own clock tree check fails at SS**: core_clk reaches the fusion unit's
sample registers at up to 369.8 ps, over the specification's 350 ps, and
its skew is 83.5 ps, over 80 ps (see "The clock tree misses"). Revision C is
therefore not closed, and no release was made of it. The run's timing ECO
stage is the one of commit e9d1a23, which repairs setup by flavour swaps
first; every other stage ran at commit fcf0617. Run signoff-18 laid the
block out again from the tree stage on and met both targets
(runs/revision_c_clock.rst).

The power-up fault
------------------

With both resets low from power-up, core_rst_n released after five core
cycles and ring_rst_n after eight ring cycles, the ring's flops keep their
power-up values until the third ring_clk edge. Release 2.0's RTL, started in
the power-up state of the report (ring request, marked flag, held USERS 3
and SCALE 0, the status crossing's ring request and first acknowledge stage,
and on its core side the acknowledge, both request stages and bit 48 of the
held word at 1, every other flop at 0), gave::

   [17.335 ns] error: power-up: input ready before the ring domain had left its first reset
   POWER UP FAIL: BENCH FAIL: 355 errors in test core_reset

The core took USERS 3 from the ring's power-up hold register at 10.2 ns, the
status crossing delivered its never-latched word with LOADED set at 15.6 ns,
and the inputs opened at 17.3 ns. The four-state check on the same sequence
showed ``srs_ready=x csi_ready=x`` from 12 ns to its end (990 unknown
samples). With all flops at 1 the run passes on release 2.0's RTL too, since
the ring's reset synchronizer then starts in reset.

The fix idles the core side of both handshakes while the core's own
synchronizer reads ring_rst_n low. After it:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's behaviour (guard tied off)
     - Revision C
   * - tests/unit/power_up (state above)
     - POWER UP FAIL, inputs ready at 17.3 ns
     - POWER UP PASS
   * - four-state check, same sequence
     - XCHECK FAIL 990 unknown samples
     - XCHECK PASS
   * - bench, 12 runs (signoff --only bench)
     -
     - 16 of 16 items passed
   * - faults, with ring_reset_unseen
     -
     - 7 of 7 items passed

A read of SUBBANDS_LO in the first ring cycle after a ring reset, in a
probe of the ring_reset run, returned the current count (2), so the later
first snapshot after a ring reset is not seen by software. Only one clock
phase was probed.

The floorplan check
-------------------

scripts/check_floorplan.tcl read only the placed database, so it never
traced a chain and counted signal wires where there were none, and took the
layers from the limits file alone. It now also reads the stitched database
3_scan.odb and the flow's scripts. On this run::

   layers: 4 routing stages in flow
   scan: 7983 flops on chains {core_clk 7 ring_clk 1} in build/pnr/3_scan.odb
   check_floorplan: 8708 checks, 0 failed

and on its bad inputs::

   FAIL .../flow_chains/scan_stitch.tcl stitches {core_clk 6 ring_clk 2}, not {core_clk 7 ring_clk 1}
   FAIL .../flow_restitch/cts.tcl stitches {core_clk 6 ring_clk 1} again, not {core_clk 7 ring_clk 1}
   FAIL .../flow_layers/droute.tcl routes signals on M2 to M8, outside M1 to M7
   FAIL chain 6 has 125 flops off core_clk

The layout run
--------------

Run signoff-17 was ``make views THREADS=12`` at commit fcf0617 from an empty
build folder, with CI and the function checks beside it for parts of its
time. It did not end: it was stopped in the timing ECO stage's route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis, floorplan, placement, scan, clock tree
     - 247 s, 59 s, 951 s, 67 s, 574 s
     - 1.8 GB
     - 7,983 scan flops on chains {core_clk 7 ring_clk 1}
   * - Global route and repair
     - 962 s
     - 2.4 GB
     - worst setup +12.5 ps, hold +4.3 ps on global-route parasitics
   * - Detailed route
     - 7,364 s
     - 25.9 GB
     - 23,425 violations after the first pass, 1 from the fifth iteration to
       the sixth, 0 after the seventh (a stubborn-tiles iteration)
   * - Flavour stage: readings before, swaps, readings after
     - 282 s, 2,232 s, 346 s
     - 8.6 GB
     - before: setup +23.57 ps (SS), hold -6.11 ps (FF); after: setup
       +21.02 ps, hold +8.05 ps, shift hold +9.94 ps at FF, no slew or
       capacitance violation
   * - Timing ECO stage, first try (flow at fcf0617)
     - 959 s
     - 3.9 GB
     - 15 flavour swaps for port skew, then setup repair by 112 flavour
       swaps and one size-up, which moved one cell by 0.1 um: two nets to
       route again
   * - Timing ECO route of those two nets (flow/eco_route.tcl)
     - stopped after about 40 minutes
     - 26.2 GB
     - its first pass walked every tile and ended with 917 violations after
       22 minutes; the next pass stood at 902 at 60%
   * - Timing ECO stage, flavour repair first (e9d1a23, 6 threads)
     - 970 s
     - 3.9 GB
     - the same 15 swaps for port skew, then 114 flavour swaps and no size:
       setup +21.0 ps at SS, hold +8.1 ps at FF, no net to route again
   * - Final stage, views (6 threads)
     - about 5 minutes
     -
     - 6_final.odb, GDS, SPEF; LEF and Liberty at SS and FF, each corner in
       a session of its own

Release 2.0's detailed route took 3,612 s. This one took twice as long, with
its first pass at 23,425 violations; the cause was not traced.

The timing ECO stage's first try stopped the run. The mixed setup repair
(flavour swaps, sizes and pin swaps) resized one cell up, and the route of
its two nets reads 5_eco_edit.odb, which keeps the global-route guides of
every net, so the detailed router took the whole layout as a fresh route.
ECO 3's null ECO found the same (runs/eco3_layout.rst). The stage now
repairs setup by flavour swaps alone first, which keep footprint, pins and
wires, and sizes only what they leave (flow/eco.tcl). On this database the
swaps alone reached the same +21.0 ps, so nothing was routed again. The
route session is unchanged and still walks the whole layout whenever a later
run sizes or buffers a cell there (README, open items). A second try of it
on the first edit, beside the new stage, stood at 599 violations at 60% of
its first pass after 18 minutes and was stopped to free the machine for
sign-off.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=11`` at commit e9d1a23 with the
views copied to views/ (commit eace6e2), 35 minutes with the own checks
beside it::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 310 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-14)
     - Revision C (signoff-17)
   * - Setup in func at SS, shift at SS
     - +21.0 ps, +651.7 ps
     - +21.0 ps, +646.7 ps (goal +20)
   * - Hold at FF, at SS
     - +6.78 ps, +23.3 ps
     - +8.05 ps, +25.3 ps (goal +2.15)
   * - Power, leakage on the workload at TT
     - 56.278, 0.9926 mW
     - 56.324, 0.9946 mW (goals 56.601, 1.0005)
   * - Placed cells, cell area
     - 63,820, 8,862.5 um2
     - 63,361, 8,837.0 um2
   * - Hold buffers (scripts/hold_buffers.tcl)
     - 2,905
     - 2,283
   * - SLVT share (own check)
     - 1.91%
     - 2.17%, 1,375 cells (RVT 43,604, LVT 18,382)
   * - Wire length
     - 386,149 um
     - 390,297 um
   * - Static IR drop, VDD and VSS
     - 2.21%, 0.75%
     - 1.69%, 0.72%
   * - Port-register skew at SS (sign-off)
     - 24.4 ps
     - 39.4 ps (at most 44.45)
   * - Clock-pin slew at TT (sign-off)
     - 41.3 ps
     - 35.2 ps
   * - core_clk insertion at SS, skew (own check)
     - 289.0 to 345.5 ps, 56.4 ps
     - 286.3 to 369.8 ps, 83.5 ps: **fails** 350 ps and 80 ps
   * - core_clk insertion at FF, skew (own check)
     - 187.5 to 232.7 ps, 45.3 ps
     - 187.3 to 246.6 ps, 59.3 ps
   * - ring_clk insertion at SS (own check)
     - 130.7 to 148.1 ps
     - 127.9 to 144.7 ps
   * - Accumulator loops, worst setup at SS, hold at FF (own check)
     - +38.8 ps, +66.0 ps
     - +30.8 ps, +65.2 ps

The other own checks passed: XCHECK PASS, PASS SLVT share, PASS accumulator
loops at SS and FF, SCAN PASS 7983 flops on 8 chains, LEF PINS PASS 313
pins, SPARE DRY RUN PASS (8 holding flops on ring-area spares, 22.7 to 36.1
um away), and the floorplan check (8,708 checks, 0 failed). The clock tree
check failed at SS; its FF half, which the make rule skips after a failure,
was run by hand and passed.

The clock tree misses
---------------------

598 of 7,874 core_clk pins arrive after 350 ps at SS, all behind the fusion
unit's sample gates (u_lanes/u_fusion/g_stage[*].u_even_gate and
u_odd_gate), up to 369.8 ps. The clock path to the latest of them, as the capture path of its setup
check reads it (early delays at SS, derates off; the late arrival that the
check reads is 369.8 ps)::

   core_clk (in) to wire4095/Y (BUFx12f_SL)        36.0 ps
   clkbuf_0_core_clk, clkbuf_1_0_0, clkbuf_2_0__f  131.7
   delaybuf_18, 19, 20, 17 (BUFx12_SL)             246.7  (+115.0)
   clkbuf_leaf_5_core_clk                          279.6
   g_stage[1].u_odd_gate/u_icg (ICGx2_L), GCLK     305.8
   two levels of the gate's subtree, flop CLK      354.2

The tree builder put four balancing buffers (about 115 ps) between the
macro tree's third level and the leaf on which the tree stage's late-gate
rule hangs these gates, and five (about 110 ps) ahead of the register
tree's root (delaybuf_26 to 30 on the path of the register clear). The
earliest register arrives at 286.3 ps, and the gates add their own cell and
two-level subtree on top of a leaf at about 280 ps. Release 2.0's tree,
from the same tree stage, ended at 345.5 ps; its balancing buffers were not
counted here. The tree's buffers are all SLVT already, so no flavour swap
can take 20 ps off these branches, and any change of the chains or of the
gates' taps needs a new route of clock nets, which the ECO route session
cannot yet do without walking the whole layout. The fix belongs in the tree
stage (flow/cts.tcl): fewer balancing buffers, or the late gates on taps
ahead of the chains. It was not made in this session.

Probes of the tree stage
------------------------

Three probes ran flow/cts.tcl on signoff-17's 3_scan.odb up to the end of
the late-gate rule and read every core_clk register clock pin with
placement estimates and derates off (scripts in a scratch folder, not
committed; 3 to 4 threads each, 5 to 11 minutes):

.. list-table::
   :header-rows: 1

   * - Probe
     - Median, 90th and 99th percentile, latest
     - Delay buffers
   * - the stage as it is
     - 357.8, 373.5, 387.4, 389.6 ps
     - 21 left of 31 inserted
   * - late-gate rule with each tap's arrival read again after every move
     - 357.8, 371.1, 386.6, 389.6 ps
     - 22
   * - the same, and clock_tree_synthesis -delay_buffer_derate 0.5
     - the same figures
     - 22; the builder still inserted 31

Read against the final layout of signoff-17 (median 329.6 ps, latest 369.8
ps), these show:

- At the tree stage the ungated registers span 346.2 to 389.6 ps and the
  fusion sample gates' registers 383 to 389 ps, so the latest pin is an
  ungated one. Routed and extracted, the ungated registers came to 318.8 to
  356.9 ps (about 33 ps earlier) and the fusion registers to 360 to 370 ps
  (about 18 ps earlier): the estimate is pessimistic by more on the long
  wires of the register tree than on the gates' short, cell-bound
  subtrees. The late-gate rule, which aims each late gate at the median of
  these estimates, therefore leaves the gates about 35 ps after the routed
  median.
- 86 pins outside the fusion gates, ungated registers among them, are over
  350 ps in the routed layout, so moving only the fusion gates would not
  meet the target.
- Reading the taps again after every move changed the 99th percentile by
  less than 1 ps, so the sixteen gates on one leaf are not the cause, and
  -delay_buffer_derate does not reach the builder's latency balancing here.

The next try belongs in the tree stage: a clock wire estimate matched to
the extracted tree before the late-gate rule and the builder's balancing
read it, or fewer balancing buffers ahead of the register tree. Either
needs a new layout from the tree stage on, which this session did not
start.

Interface views
---------------

scripts/view_arcs.py --new against release 2.0's views: 922 common arcs, of
which 642 moved by more than 10 ps at SS and 394 at FF; 283 and 35 by more
than 25 ps. The largest moves at SS are scan_out[1] and scan_out[0]
clock-to-output (+115 and +84 ps), srs_last and srs_valid setup (-74 and
+71 ps), and the clock-to-output arcs of prec_data and prec_exponent (+25 to
+49 ps, with the core clock's tree path +25 to +33 ps). The views add one
arc: ring_rst_n setup to core_clk, -248.3 ps at SS and -182.2 ps at FF,
from the core's new synchronizer of that pin under the constraints' 889 ps
bound on the reset pins.

Not done: a release run from a clean clone of one commit, ``make handoff``,
scripts/integration_figures.sh on this layout, and the fix of the tree
stage with a layout run of it.
