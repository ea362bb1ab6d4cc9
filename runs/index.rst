Runs
====

Every run of the flow that decided something has a record in this folder, and
history.rst follows releases 1.0 to 1.2 with their figures and open items. Slack is
at SS for setup and at FF for hold, in ps, from the placement report with ideal
clocks unless the row names another source. Figures that rest on the typical-only SRAM models are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS (FF)
     - Placement overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - global placement; legalization failed on 450 cells
     - not timed
     - not timed
     - not timed
     - 0.10
     - not routed
     - 10,432 (placer's figure)
     - first_placement.rst
   * - place-2
     - detailed placement
     - -177.5
     - -19,288
     - -15.8 (before hold repair)
     - 0.10
     - not routed
     - 9,573
     - first_placement.rst
   * - place-3
     - detailed placement, LANES = 2
     - -21.2
     - -83.1
     - -14.5 (before hold repair)
     - 0.10
     - not routed
     - 8,275
     - lane_count.rst
   * - scan-1
     - scan chains stitched (LANES = 2)
     - -24.5
     - -137
     - not timed (ideal clocks)
     - 0.10 (placement)
     - not routed
     - not measured
     - first_full_pass.rst
   * - cts-1
     - clock tree with a trunk (LANES = 3); not continued
     - -238.0 (before repair)
     - -37,386
     - -487.6 (before repair)
     - not routed
     - not routed
     - not measured
     - first_full_pass.rst
   * - cts-3
     - clock tree and repair at SS and FF
     - +8.8
     - 0
     - +7.7
     - not routed
     - not routed
     - not measured
     - first_full_pass.rst
   * - route-1
     - global route and its repair
     - +6.5
     - 0
     - +5.0
     - 0 (global route)
     - not routed
     - not measured
     - first_full_pass.rst
   * - route-1 (detailed)
     - detailed route, fill and GDS
     - +13.5 (sign-off)
     - not measured
     - -3.6 (sign-off)
     - 0 (global route)
     - 1
     - 8,930
     - first_full_pass.rst
   * - cts-4
     - clock tree with split leaves and repair (second pass)
     - +6.4
     - 0
     - +6.0
     - not routed
     - not routed
     - not measured
     - second_full_pass.rst
   * - route-2
     - global and detailed routing in one session
     - +5.0 (global route)
     - 0
     - +5.0 (global route)
     - 0 (global route)
     - 0 (router)
     - not measured
     - second_full_pass.rst
   * - signoff-2
     - ECO, fill and GDS; the ECO dropped six nets' wires
     - +4.7 (sign-off)
     - not measured
     - +0.2 (sign-off)
     - 0 (global route)
     - 18,711
     - 8,914
     - second_full_pass.rst
   * - signoff-3
     - ECO corrected on the same routed database
     - +4.1 (sign-off)
     - not measured
     - +0.2 (sign-off)
     - 0 (global route)
     - 0
     - 8,914
     - second_full_pass.rst
   * - route-3
     - global route with 20% slew margin, detailed route in its own session
     - +5.1 (global route)
     - 0
     - +5.0 (global route)
     - 0 (global route)
     - 0 (router)
     - not measured
     - second_full_pass.rst
   * - signoff-4
     - ECO, fill, GDS and the whole sign-off: SIGNOFF PASS
     - +8.8 (sign-off)
     - not measured
     - +0.13 (sign-off)
     - 0 (global route)
     - 0
     - 8,925
     - second_full_pass.rst
   * - cts-5
     - clock tree with the scan order of the tree, on signoff-4's placement
     - +4.9
     - 0
     - +6.9 (1,618 hold buffers)
     - not routed
     - not routed
     - not measured
     - closure_pass.rst
   * - cts-6
     - the same with the hold margin for long input wires, then global route
     - +5.1 (global route)
     - 0
     - +5.0 (2,446 and 12 hold buffers)
     - 0 (global route)
     - not routed
     - not measured
     - closure_pass.rst
   * - eco-1 to eco-4
     - ECO stage on signoff-4's routed database; routing of the touched nets
       stopped (see the record)
     - +8.8 (flow, after repair)
     - 0
     - +4.7 (flow, after repair)
     - not run
     - 986 to 772,065 (router, stopped)
     - not measured
     - closure_pass.rst
   * - signoff-5
     - one clean make signoff at c4bfb1b: SIGNOFF PASS, clock tree check failed (350.2 ps)
     - +7.1 (sign-off)
     - 0
     - +4.92 (sign-off)
     - 0 (global route)
     - 0
     - 8,737
     - closure_pass.rst
   * - signoff-6
     - clean make views at f7d44db (leaves split once), then the whole
       sign-off command on its layout: SIGNOFF FAIL on signal slew and
       port-register skew, every own check passed
     - +9.9 (sign-off)
     - 0
     - +2.16 (sign-off)
     - 0 (global route)
     - 0
     - 8,731
     - release_pass.rst
   * - signoff-7 views
     - ECO with flavour swaps for slew and port skew on signoff-6's routed
       database, fill, GDS, views and the whole sign-off command: SIGNOFF
       PASS, every own check passed (not a clean run)
     - +9.9 (sign-off)
     - 0
     - +2.16 (sign-off)
     - 0 (global route)
     - 0
     - 8,731
     - release_pass.rst
   * - signoff-7
     - clean make signoff at 2b63a92 in one invocation, 12 threads: every
       stage and own check passed, the sign-off command refused --record
       beside --release; then --release in the same build folder, nothing
       rebuilt: SIGNOFF PASS, 31 checks; the record in a run of its own
     - +9.9 (sign-off)
     - 0
     - +2.16 (sign-off)
     - 0 (global route)
     - 0
     - 8,731
     - release_candidate.rst
   * - signoff-8
     - release 1.0: clean make signoff SIGNOFF_FLAGS=--release at 31d4e23 in
       one invocation, 12 threads: every stage, the views (equal to views/),
       every own check and the sign-off command at the release bars: SIGNOFF
       PASS, 31 checks; the record in a sign-off run of its own
     - +9.9 (sign-off)
     - 0
     - +2.16 (sign-off)
     - 0 (global route)
     - 0
     - 8,731
     - release_1_0.rst
   * - eco-5
     - probe: the ECO stage with a 3 ps hold margin on a copy of signoff-8's
       routed database; 2 hold buffers, 4 nets; routing from a fresh session
       got past DRT-1231 by its remedy, then stood at 911 markers (stopped)
     - +9.9 (flow)
     - 0
     - +3.0 (flow, before routing)
     - not run
     - 911 (router, stopped)
     - not measured
     - release_1_0.rst
   * - signoff-9
     - release 1.0 rebuilt on a new machine: make signoff
       SIGNOFF_FLAGS=--release THREADS=12 at c0fbe12 from an empty build
       folder; release stages as signoff-8, SIGNOFF PASS, 31 checks; the ECO
       stopped at its join
     - +9.9 (sign-off)
     - 0
     - +2.16 (sign-off)
     - 0 (global route)
     - 0
     - 8,731
     - eco1_layout.rst
   * - eco1-1
     - ECO 1 on signoff-9's routed database: 326 cells added, 261 removed,
       809 nets routed with every other wire held; the ECO's sign-off:
       SIGNOFF FAIL, 28 passed, routing (167 corner-spacing markers), DRC
       (80 corner-spacing markers) and nets_rerouted (1,063 of 840) failed
     - +9.9 (sign-off)
     - 0
     - +2.86 (sign-off)
     - not run
     - 80 (DRC deck), 167 (router check)
     - 8,739
     - eco1_layout.rst
   * - eco1-2
     - ECO 1 on signoff-9's routed database: 326 cells added, 261 removed,
       the edited placement routed from new guides with every wire
       destroyed (markers by pass 23,614 to 0 in five passes); the ECO's
       sign-off with the record flag: SIGNOFF PASS, 31 checks; 37,322 nets
       rerouted
     - +8.3 (sign-off)
     - 0
     - +2.15 (sign-off)
     - 0 (global route)
     - 0
     - 8,739
     - eco1_layout.rst
   * - signoff-10
     - release 1.1: make signoff SIGNOFF_FLAGS=--release THREADS=12 at
       cfa7f35 from an empty build folder; release 1.0 rebuilt as
       signoff-8 (SIGNOFF PASS, 31 checks), then the ECO as eco1-2 (SIGNOFF
       PASS mmse_precoder_eco1, 32 checks); every own check passed; the ECO
       figures in this row
     - +8.3 (sign-off)
     - 0
     - +2.15 (sign-off)
     - 0 (global route)
     - 0
     - 8,739
     - release_1_1.rst
   * - eco2-1
     - ECO 2 on signoff-10's release 1.1 layout: 42,243 cells to another
       threshold-voltage flavour, nothing moved or rerouted; sign-off
       SIGNOFF FAIL mmse_precoder_eco2 on the record (no row yet) with the
       leakage goal open (0.9996 mW against 0.6263); 30 checks passed
     - +9.6 (sign-off)
     - 0
     - +8.67 (sign-off)
     - 0 (global route)
     - 0
     - 8,739
     - eco2_layout.rst
   * - signoff-11
     - release 1.2: make signoff SIGNOFF_FLAGS=--release THREADS=12 at
       6a1b900 from an empty build folder; release 1.0 and ECO 1 rebuilt as
       in signoff-10 (SIGNOFF PASS, 31 and 32 checks), then ECO 2 as eco2-1
       (SIGNOFF FAIL mmse_precoder_eco2: leakage goal and record; at
       2342e4a, with the record row, only the leakage goal); every own
       check passed; the ECO 2 figures in this row
     - +9.6 (sign-off)
     - 0
     - +8.67 (sign-off)
     - 0 (global route)
     - 0
     - 8,739
     - release_1_2.rst
   * - signoff-12
     - revision B built stage by stage on 12 threads, spare cells and the
       flavour stage in (44,397 swaps); sign-off with --record: SIGNOFF FAIL
       on the power goal alone (56.837 mW against 56.601), 28 passed; every
       own check passed; views committed at 219911f
     - +21.0 (sign-off)
     - 0
     - +4.23 (sign-off)
     - 0 (global route)
     - 0
     - 8,935
     - release_2_0.rst
   * - signoff-13
     - release 2.0: make signoff SIGNOFF_FLAGS=--release THREADS=12 at
       219911f from an empty build folder; SIGNOFF FAIL on the power goal
       and the rebuilt views (three cells mirrored otherwise in placement),
       29 passed, record passed; every own check passed
     - +21.0 (sign-off)
     - 0
     - +4.38 (sign-off)
     - 0 (global route)
     - 0
     - 8,935
     - release_2_0.rst
   * - signoff-14
     - revision B with mirroring in a fixed order, no dummy loads in the
       tree, timing ECO margins at the goals and shift hold in the flavour
       stage (44,624 swaps), make signoff SIGNOFF_FLAGS=--record THREADS=12
       at b67c50d; SIGNOFF FAIL only on the two pending rows, which no longer
       failed (power 56.278 mW); every own check passed; views committed at
       0fc7a6c
     - +21.0 (sign-off)
     - 0
     - +6.78 (sign-off)
     - 0 (global route)
     - 0
     - 8,863
     - release_2_0.rst
   * - signoff-15
     - release 2.0: make signoff SIGNOFF_FLAGS=--release THREADS=12 at
       0fc7a6c from an empty build folder; SIGNOFF PASS, 31 passed; every
       own check passed; views, GDS and record equal to signoff-14's
     - +21.0 (sign-off)
     - 0
     - +6.78 (sign-off)
     - 0 (global route)
     - 0
     - 8,863
     - release_2_0.rst
   * - signoff-16
     - release 2.0's layout rebuilt at head (12 threads), views equal to
       release 2.0's; signoff run of the base configuration: SIGNOFF PASS,
       31 passed
     - +21.0 (sign-off)
     - 0
     - +6.78 (sign-off)
     - 0 (global route)
     - 0
     - 8,863
     - eco3_layout.rst
   * - eco3-1
     - ECO 3, first mapping (from the sinks), attempt 3's route: 0 router
       markers, 110 nets changed; sign-off stopped after slew (327.8 ps)
       and DRC failures
     - not read
     - not read
     - not read
     - 0 (release 2.0's)
     - 7 (deck)
     - 8,863
     - eco3_layout.rst
   * - eco3-2
     - ECO 3, mapping from the sources, attempt 3's route: 0 router
       markers, 107 nets rerouted; SIGNOFF FAIL on routing (22 faults) and
       drc (7), 29 passed, every own check passed; record written
     - +20.5 (sign-off)
     - 0
     - +6.71 (sign-off)
     - 0 (release 2.0's)
     - 7 (deck)
     - 8,863
     - eco3_layout.rst
   * - eco3-3
     - ECO 3, ECO 1's fallback on the edited layout: every signal net routed
       again, 0 router markers, 39,015 nets changed; SIGNOFF FAIL on slack,
       electrical (slew) and goals (setup, nets_rerouted 37,302), 28 passed
     - -27.9 (sign-off)
     - -207.4 over 31 endpoints
     - +6.18 (sign-off)
     - 0 (new global route)
     - 0
     - 8,863
     - eco3_layout.rst
   * - signoff-17
     - revision C, make views at fcf0617 (timing ECO stage of e9d1a23: no
       net routed again), make signoff --record: SIGNOFF PASS, 30 checks;
       own clock tree check fails at SS (core_clk insertion 369.8 ps, skew
       83.5 ps)
     - +21.0 (sign-off)
     - 0
     - +8.05 (sign-off)
     - 0 (global route)
     - 0
     - 8,837
     - revision_c.rst
   * - signoff-18
     - revision C again from the tree stage, make views at 772ba81 (pads
       trimmed; timing ECO stage of 26d4660: 17 clock gates to SLVT, no net
       routed again), make signoff --record: SIGNOFF PASS, 30 checks, every
       own check passed (core_clk 282.8 to 346.0 ps at SS, skew 63.1 ps)
     - +21.0 (sign-off)
     - 0
     - +2.53 (sign-off)
     - 0 (global route)
     - 0
     - 8,903
     - revision_c_clock.rst
   * - signoff-19
     - revision C with the clock and reset pins one M5 width wide, from
       synthesis at aab95b9 to views; only sign-off's DRC (--seed 10, PASS)
       ran on it. The own short-edge check read 14,286 gaps, 2,526 of them
       M3 pads of the grid's via stacks 21 nm from a wire
     - +21.0 (timing ECO stage)
     - 0
     - +6.0 (timing ECO stage)
     - 0 (global route)
     - 0 (router)
     - not read
     - revision_c_pins.rst
   * - signoff-20
     - revision C again from the floorplan at f07a639, M5 straps one track
       east, make signoff --record: SIGNOFF PASS, 30 checks, every own check
       passed but the short-edge gaps (11,789, all at via pads and M4 line
       ends)
     - +21.0 (sign-off)
     - 0
     - +5.66 (sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 8,835
     - revision_c_pins.rst
