ECO 1 layout: runs signoff-9, eco1-1 and eco1-2
===============================================

This record tells how ECO 1 (the SUBBANDS read pair) got from a routed set
of nets to a layout that the sign-off command judges, on a new machine whose
build folder started empty. runs/eco1_routing.rst has the earlier routing
probes.

Release 1.0 rebuilt: signoff-9
------------------------------

The machine's build folder was empty, so release 1.0 was built again by
``make signoff SIGNOFF_FLAGS=--release THREADS=12`` in the project's own
checkout at commit c0fbe12, whose release flow inputs are 31d4e23's. The
release stages repeated signoff-8 figure for figure (placement HPWL
270,914.5 um, 2 hold buffers at global route, detailed routing 22,959, 3,910,
2,960, 127 and 0 markers, the same 11 flavour swaps), and the sign-off
command ended::

   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

with the record check among the passes, and every own check passed. This
machine is faster than the last one: detailed routing took 2,774 s against
6,380 s for signoff-8, and the release stages 70 minutes from synthesis to
the GDS.

.. list-table:: Stage times of signoff-9, 12 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 145 s
   * - Floorplan, placement, scan, clock tree
     - 11 s, 422 s, 26 s, 173 s
   * - Global route and repair
     - 297 s
   * - Detailed route
     - 2,774 s (26.3 GB)
   * - ECO stage (11 flavour swaps, no routing)
     - 293 s
   * - Fill, GDS, SPEF
     - 46 s

The same invocation went on to ECO 1, which failed at its join stage (below).
No clean run of release 1.1 exists.

What went wrong, and the fixes
------------------------------

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - The join read setup +88.6 ps and hold -23.8 ps at FF, with thousands of
       "instance ... not found" warnings while reading the extracted
       parasitics
     - The join read the spliced DEF in a fresh session, which gives a flat
       block without the module hierarchy that the release database has; the
       parasitics then missed most instances, and the timing reading was
       wrong
     - eco/wire_copy.py decodes the routed nets' wires from the scratch DEF
       and encodes them again on the edited database (layers, vias and rules
       by name, junctions renumbered). The join compares the result's DEF
       with both sources: 809 nets as routed and 62,560 as edited. Timing as
       routed was then setup +9.9 ps and hold +2.9 ps at FF
   * - Sign-off of that layout: V1.M2.EN.2 16,655 times over the die, 12
       shapes missing from the GDS, and nets_rerouted 44,233
     - The join wrote its database after extraction, and the extractor puts
       every wire into connected order and drops the router's patches, on
       untouched nets too (the sign-off command's own note says the same)
     - The join no longer writes its session's database: once the timing
       passes, the copied database goes on unchanged
   * - Sign-off of the next layout: 167 corner-spacing markers on M2 to M4,
       each between a routed net and a held one, and M2.S.6 and M3.S.6 in
       the DRC deck in the ECO region
     - The router keeps to the spacing of the held special wiring but not to
       its corner spacing
     - eco/route_rounds.sh: after each route, eco/eco_check.tcl runs the
       router's check on the copied layout in the box of the routed nets'
       pins (35 GB, about a minute), and every held net that a marker pairs
       with a routed net is routed with the others in the next round

Sign-off of eco1-1
------------------

With the wiring copy and the join's fix in place, ``make eco_views`` built
the layout eco1-1 (the ECO's stages from the edit to the views, 12 threads:
edit 42 s, route 434 s at 13.3 GB, copy 5 s, join 147 s, finish 44 s) and
``make eco_record`` judged it. The route stage was then one route, the
wiring copy and the join, as in commit 36af95c without its routing rounds,
and release 1.0's stages were signoff-9's. The join read, as routed::

   ECO ECO 1 as routed, func at SS: worst setup 9.9 ps, worst hold 19.9 ps
   ECO ECO 1 as routed, func at FF: worst setup 211.0 ps, worst hold 2.9 ps
   ECO ECO 1 as routed, shift at SS: worst setup 719.4 ps, worst hold 30.3 ps
   ECO ECO 1 as routed, shift at FF: worst setup 801.8 ps, worst hold 9.9 ps

and the sign-off command ended::

   SIGNOFF FAIL mmse_precoder_eco1 (not signed off): 28 passed; failed: routing, drc, goals; not applicable: antenna, levels, record
   FAIL  routing      5 of 8 items passed, 741 s
           fail rules/Corner_Spacing/M2: 53 ...
           fail rules/Corner_Spacing/M3: 110 ...
           fail rules/Corner_Spacing/M4: 4 ...
   FAIL  drc          3 of 5 items passed, 586 s
           fail rule/M2.S.6: 28 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (121.12, 46.84) ...
           fail rule/M3.S.6: 52 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (120.73, 39.63) ...
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1063 (at most 840)
   PASS  frozen       7 of 7 items passed, 242 s
           note: placement: frozen.except allows 261 changes
           note: clock_tree: frozen.except allows 8 changes

The record flag wrote the ECO's figures to runs/signoff.csv, and they were
not kept, since the layout fails. The [frozen] table came from
eco/frozen_except.py: the 261 swept gates and the eight holding flops. The
fill needed no exception: fillers are named by row and site, and those of
untouched gaps came back with the same names.

.. list-table:: eco1-1 against release 1.0 (signoff-8); own checks and sign-off
   :header-rows: 1

   * - Figure
     - signoff-8
     - eco1-1
   * - Setup, func at SS (sign-off)
     - +9.9 ps
     - +9.9 ps
   * - Hold, worst at FF (sign-off)
     - +2.16 ps
     - +2.86 ps
   * - core_clk insertion and skew at SS (own check)
     - 271.5 to 342.7 ps, 71.2 ps
     - 271.4 to 342.7 ps, 71.3 ps
   * - core_clk insertion and skew at FF (own check)
     - 180.9 to 237.8 ps, 56.9 ps
     - 180.9 to 237.8 ps, 56.9 ps
   * - ring_clk insertion and skew at SS (own check)
     - 127.1 to 143.8 ps, 16.8 ps, 108 pins
     - 128.5 to 144.4 ps, 15.9 ps, 116 pins
   * - ring_clk insertion and skew at FF (own check)
     - 79.5 to 91.6 ps, 12.1 ps
     - 80.3 to 91.9 ps, 11.6 ps
   * - SLVT share (own check)
     - 2.89%
     - 1,821 of 63,091 cells, 2.89%
   * - Wire length (sign-off)
     - 379,274 um
     - 382,172 um
   * - Power (sign-off, estimate)
     - 56.59 mW
     - 56.60 mW
   * - cells_added, cells_removed, cells_moved
     - 
     - 326, 261, 0
   * - nets_rerouted
     - 
     - 1,063 (goal 840, missed)

Every own check passed on eco1-1: clock tree at SS and FF, SLVT share, the
scan shift simulation (SCAN PASS, 7,786 flops on 8 chains, the eight new
flops on chain 7), the accumulator loops, and the four-state reset check on
the patched RTL. The sign-off figures above come from ``make eco_record``
on eco1-1; the own checks' from ``make eco_own_checks`` on the same build.

The 167 corner-spacing markers each pair a routed net with a held one, none
two held nets and none two routed nets (from the check's violations file).
The picture runs/eco1_region.png shows the region: the added cells framed in
red and the removed gates in black, over M1 to M4, 69 um square.

Routing in rounds
-----------------

The router's check (``drt::check_drc``) of the copied layout, in the box of
the routed nets' pins (47.6 to 171.7 um by 0 to 109.9 um), found 532 markers
in eco1-1's wiring, 158 held nets beside a routed one, and 45 markers on
routed nets alone. The same check on release 1.0's own database found 141
markers in a box of 40 by 75 um (94 of them Lef58EolKeepOut), so the check
reads some markers that the sign-off command does not; the rounds act only
on markers that pair a routed net with a held one.

.. list-table::
   :header-rows: 1

   * - Try
     - Method
     - Result
   * - Rounds from scratch
     - each round routes the touched nets, the nets over new cells and the
       held nets of the last check from the edited layout, every other wire
       held
     - round 1: 809 nets, markers by pass 2,149, 436, 354, 31, 7, 7, 0, then
       158 held nets beside a marker; round 2: 967 nets, one router marker
       stood from pass 7 to pass 39; round 3: 968 nets routed clean, then
       136 new held nets beside a marker. The frontier moves outwards, so the
       method was dropped
   * - Rounds that keep wires
     - from round 2 on, the scratch session reads the last copied layout,
       keeps every routed net's wires as regular wiring and clears only the
       nets in the last markers (244 on both sides), so that the router
       checks them against each other with every rule
     - a first try kept every wire and stopped with DRT-0626 (no guides,
       since the global router makes none for a wired net). Clearing the
       marker nets: markers by pass 2,010, 336, 265, 19, 16, 16, 10 (seven
       passes), 3 (four passes), 3 markers after the 20-pass limit (621 s);
       two held nets beside them joined round 3

Round 3 (968 nets, 247 cleared) went 1,981, 319, 255, 11, 3, 2, 2 and then
stood at one marker for the rest of its 20 passes (438 s): a metal-spacing
marker on M3 between VSS and u_lanes/g_lane[1].u_lane/net3539 at (121.31,
45.38) um. A supply net stays special wiring in every session, so releasing
nets cannot take that marker up, and eco/route_rounds.sh now stops there
with "markers on routed nets alone". A fourth round by hand, with
that routed net cleared as well (248 nets cleared), went 1,957, 347, 227, 24,
4, 2, 2, then 1 for seven passes and 3 after, and was stopped at its
sixteenth pass. The rounds were run by hand in this
session, each with the script's own commands, while the script took its
present form; the script has not yet run end to end, and no layout has come
out of the rounds.

The route with every wire destroyed: eco1-2
-------------------------------------------

Three attempts at the incremental route had failed: the fresh-session route
of a routed database (DRT-1231 and about 900 markers, runs/eco1_routing.rst),
the route with every untouched wire held (167 corner-spacing markers at
sign-off, eco1-1), and the rounds above (one to three markers that stood).
So the ECO's route stage became the plan's fallback, eco/eco_reroute.tcl: on
the edited database (the same 5_1_edit.odb as eco1-1's), every cell locked
for the session, every signal and clock wire destroyed (62,889 nets had
wires), then pin access, global route and detailed route with the release's
settings and no repair. The placement, the clock tree's cells and the supply
grid are those of the edit. Run on signoff-9's database at 12 threads:

.. list-table:: Stages of eco1-2
   :header-rows: 1

   * - Stage
     - Time, memory
   * - Global route (no overflow after the extra iterations, 492,200 um of
       guides; release 1.0: 482,141 um before its repair)
     - 94 s
   * - Detailed route: markers by pass 23,614, 3,856, 3,061, 108, 0
       (signoff-8: 22,959, 3,910, 2,960, 127, 0)
     - 2,636 s
   * - The route stage in all
     - 2,757 s, 27.9 GB
   * - Join: timing as routed
     - 154 s
   * - Fill, GDS, SPEF; views at SS and FF
     - 42 s; about 2 minutes

The join read, as routed::

   ECO ECO 1 as routed, func at SS: worst setup 8.3 ps, worst hold 18.2 ps
   ECO ECO 1 as routed, func at FF: worst setup 201.3 ps, worst hold 2.2 ps
   ECO ECO 1 as routed, shift at SS: worst setup 718.9 ps, worst hold 31.1 ps
   ECO ECO 1 as routed, shift at FF: worst setup 801.5 ps, worst hold 8.5 ps

``make eco_signoff`` then failed only on rebuilt (views/eco1 still held
eco1-1's views) and record (no row for the ECO yet); every other check, the
goals among them, and every own check passed. With eco1-2's views in
views/eco1, ``make eco_record`` on the same build ended::

   SIGNOFF PASS mmse_precoder_eco1: 31 passed; not applicable: antenna, levels, record

and wrote the ECO's row to runs/signoff.csv (commit cfa7f35).

.. list-table:: eco1-2 against release 1.0 (signoff-9, equal to signoff-8)
   :header-rows: 1

   * - Figure
     - signoff-9
     - eco1-2
   * - Setup, func at SS (sign-off)
     - +9.9 ps
     - +8.3 ps
   * - Hold, worst at FF (sign-off)
     - +2.16 ps
     - +2.15 ps
   * - core_clk insertion and skew at SS (own check)
     - 271.5 to 342.7 ps, 71.2 ps
     - 271.7 to 341.1 ps, 69.4 ps
   * - core_clk insertion and skew at FF (own check)
     - 180.9 to 237.8 ps, 56.9 ps
     - 180.3 to 236.8 ps, 56.6 ps
   * - ring_clk insertion and skew at SS (own check)
     - 127.1 to 143.8 ps, 16.8 ps, 108 pins
     - 127.5 to 145.0 ps, 17.5 ps, 116 pins
   * - ring_clk insertion and skew at FF (own check)
     - 79.5 to 91.6 ps, 12.1 ps
     - 79.4 to 92.4 ps, 13.0 ps
   * - core_clk skew (sign-off)
     - 70.8 ps
     - 68.8 ps
   * - Port-register skew at SS (sign-off, at most 44.45 ps)
     - 41.3 ps
     - 39.1 ps
   * - Worst signal slew at SS (sign-off, at most 320 ps)
     - 318.2 ps, u_fused0/_1499_/A1
     - 308.2 ps, u_lanes/u_fusion/_3600_/A
   * - Clock-pin slew at TT (sign-off, at most 60 ps)
     - 32.6 ps
     - 35.5 ps
   * - SLVT share (own check)
     - 2.89%
     - 1,821 of 63,091 cells, 2.89%
   * - Wire length (sign-off), vias
     - 379,274 um, 677,867
     - 382,341 um, 679,998
   * - Power (estimate), IR drop
     - 56.59 mW, 1.63%
     - 56.60 mW, 1.63%
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 
     - 326, 261, 0, 0
   * - nets_rerouted
     - 
     - 37,322 of the 63,309 routed (goal at most 63,309)

The sign-off command counts 37,322 nets as rerouted, about three in five of
the 63,309 that the stage routed. The two margins that the review named as at risk in a new route (finding E1)
both grew: the worst slew and the port-register skew. Every own check passed
on eco1-2: clock tree at SS and FF, SLVT share, the scan shift simulation
(SCAN PASS, 7,786 flops on 8 chains, chain 7 with 116), the accumulator
loops at SS and FF, and the four-state reset check on the patched RTL.

The picture runs/eco1_region.png is eco1-2's: the added cells framed in red
and the removed gates in black, over M1 to M4. It cannot be read, since the
wiring hides the cells and it has no colour key, and it cannot be redrawn here
without rebuilding release 1.1's ECO database, over two hours of machine time
that we keep for revision B. The region is described in words and figures in
this record instead, so the README no longer shows the picture.

Checks of this record on bad inputs
-----------------------------------

Each new check was run once on a bad input and failed there:
``hold_nets.py compare`` with the edited DEF in place of the joined one
(exit 1, "802 nets differ from their source wiring"),
``eco/frozen_except.py`` on an edit record with no new flop (exit 1), and
``make eco_frozen_table`` with one swept gate's name changed in the
configuration (the diff, and make fails), and the route's marker count
(eco/route_markers.tcl) on the report of the third round's one marker
(exit 1, "ECO 1 routing left 1 markers"; in CI as eco_markers_bad_input)
and on a missing report (exit 1).

Not done or not checked
-----------------------

- The incremental route of the touched nets alone is open. Its best figure
  is eco1-1 (809 nets routed, 167 corner-spacing markers at sign-off between
  routed and held nets, 1,063 nets rerouted), and the rounds stood at one to
  three markers. The cause found is that the router keeps to the spacing of
  held special wiring but not to its corner spacing; the router's source was
  not read to confirm it. Its goal of 840 nets is missed.
- The router's check reads markers on release 1.0's own database (141 in a
  40 by 75 um box) that the sign-off command does not; they were not traced.
