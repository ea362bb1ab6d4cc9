Revision C's pins and short edges: runs signoff-19 and signoff-20
=================================================================

Revision C's layout of run signoff-18 broke two kinds of the kit's rules
that sign-off did not show. The clock and reset pins were drawn 48 nm wide,
two M5 widths, and off the M5 tracks, so that their top ends broke M5.W.3
(no M5 width that is an even multiple of the minimum) at (21.880, 0.200) and
(22.880, 0.200) um. Sign-off's DRC reads 63 of the die's 315 windows of 10 um,
and its default draw did not include that corner. Its deck also misses some
gaps at short edges, which nothing in the project measured.

Run signoff-19 laid the block out again with the pins one M5 width wide on
their nearest tracks. It routed clean, and the new own check of short-edge
gaps (scripts/short_edge_gaps.py) found 2,526 M3 gaps beside the via stacks
of the power grid. Run signoff-20 moved the M5 straps by one track and laid
the block out again.

**Run signoff-20 is SIGNOFF PASS with 30 checks and meets every goal, but
revision C is not signed off.** Every own check passes but the short-edge
gap check, which reads 11,789 gaps, each at the M1 pad of a via or, 37 of
them, at an M4 line end beside the grid's via stacks. They stay a miss in
signoff/pending.

Pins
----

flow/floorplan.tcl placed core_clk and core_rst_n with a pin size of
0.048 x 0.2 um at x = 21.88 and 22.88 um. The M5 tracks lie at 12 nm plus a
multiple of 48 nm, so both pins straddled two tracks. The floorplan now
places them 24 nm wide on the nearest track (commit 5c74b5f)::

   core_clk M5 21.888 0.0 21.912 0.2
   core_rst_n M5 22.848 0.0 22.872 0.2

The floorplan check in CI holds every pin shape to an odd multiple of its
layer's minimum width and to a track centre. On a copy of the placed design
with the old core_clk pin it fails with::

   FAIL pin core_clk: M5 shape 0.048 um wide, not an odd multiple of the minimum width 0.024 um
   FAIL pin core_clk: M5 shape centred at 21.88 um, off the M5 tracks

The own LEF check compares the abstract with release 1.1's, with the two
pins' new shapes given to it (``--replaced``).

Sign-off's DRC with ``--seed 10`` draws a window over the pins' corner
(window 60 of that draw holds the core_clk pin). On signoff-19's layout::

   PASS  drc          3 of 3 items passed, 811 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others

Short edges in run signoff-19
-----------------------------

The design rule manual counts an M1 to M3 edge of at most 36 nm as a short
edge. A short edge needs 25 nm to a longer edge (S.2) and 27 or 31 nm to
another short edge (S.3 to S.5), and on M4 to M7 a line end needs 40 nm to
a line end ahead of it on its own or the next track (S.2, S.3). A tip must
have convex corners at both ends. The first version of the check took the
vias for placed cells, since the GDS writer puts each via in a cell of its
own, and read 2,569 gaps; the final version (commit 63934bc) reads 14,286 on
signoff-19's GDS:

.. list-table::
   :header-rows: 1

   * - Rule
     - Gaps
     - Where
   * - M3 S.2, 21 nm against 25
     - 2,526
     - every M3 pad under the VSS strap of each M5 pair
   * - M1 S.2 and S.4
     - 6,511 and 5,221
     - the M1 pads of vias, as in signoff-20 below
   * - M4 line ends
     - 28
     - M4 pads of the grid's via stacks and line ends on the next track
   * - M2, M3 S.3 to S.5, M5 to M7
     - 0
     -

The first version of the check also lengthened each line end by a whole
pitch, so that it paired line ends two tracks apart. It now lengthens them
by half a pitch (commit f07a639).

**The cause.** The grid joins the M2 rails to the M5 straps by via stacks,
and each stack leaves an M3 pad 90 nm wide and 34 nm high. The pad's sides
are 34 nm long, so they are short edges, and the router, which follows the
LEF's end-of-line width of 25 nm, keeps only the 18 nm of side-to-side
spacing from them::

   (30, 0) mmse_precoder (191.376,68.526;191.394,69.174)   wire on the M3 track at 191.385
   (30, 0) mmse_precoder (191.415,68.563;191.505,68.597)   pad of the VSS strap at 191.40 to 191.52

The M3 tracks repeat every 36 nm and the straps every 5.4 um, a multiple of
36 nm, so every pad of one strap stands the same way against the tracks: the
VSS pads 21 nm from the next usable track, the VDD pads 33 nm. With the pad's
left edge at a, the nearest usable track to the west leaves a gap of
18 + (a - 36) mod 36 nm and the one to the east 18 + (-a) mod 36 nm, so both
are 25 nm or more only for a mod 36 from 7 to 29. The VSS pads stood at 3 and
the VDD pads at 15.

**The fix.** flow/pdn.tcl starts the M5 straps one M5 track (48 nm) further
east (offset 0.348 um), which brings both pads of a pair to 15 and 27, with
gaps of 33 and 39 nm and of 45 and 27 nm. The straps must stay on the M5
tracks, so a step of 24 nm was not open; a step of one track west would
have left the VDD pads at 3.

Run signoff-20
--------------

The floorplan of signoff-20 puts the VSS straps at x = 191.448 um and so on,
48 nm east of signoff-19's. The flow then ran unchanged. The timing ECO
stage read the routed tree and swapped 21 clock gates to SLVT::

   ECO skew: core_clk 277.2 to 349.1 ps at SS, skew 71.9 ps
   ECO insertion: 642 core_clk pins after 340 ps, behind 21 clock gates; 21 gates to SLVT; core_clk now 277.2 to 343.3 ps at SS
   ECO after flavour repair: worst setup 21.0 ps, worst hold 5.7 ps, setup TNS 0.0 ps
   ECO: 0 cells new or resized
   ECO: 0 nets to route again

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` with the views copied to
views/, about 11 minutes for sign-off with the own checks beside it::

   PASS  drc          3 of 3 items passed, 628 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: frozen, antenna, levels, record

Sign-off's DRC with ``--seed 10`` on the same layout (its own output folder)
passed too, with its window over the pins. The own checks::

   check_floorplan: 9330 checks, 0 failed (/work/main/build/pnr/3_place.odb)
   PASS SLVT share
   SS core_clk: 7874 clock pins, insertion 277.2 to 343.3 ps, skew 66.1 ps
   FF core_clk: 7874 clock pins, insertion 183.9 to 240.8 ps, skew 57.0 ps
   LEF PINS PASS 313 pins, 2 replaced, size 208.872 by 140.67
   SCAN PASS 7983 flops on 8 chains
   SHORT EDGE GAPS FAIL 11789 gaps below the rules in /work/main/build/pnr/6_final.gds

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C, signoff-18
     - Revision C, signoff-20
   * - Setup in func at SS, shift at SS
     - +21.0 ps, +647.0 ps
     - +21.0 ps, +637.5 ps (goal +20)
   * - Hold at FF, at SS
     - +2.53 ps, +15.6 ps
     - +5.66 ps, +16.0 ps (goal +2.15)
   * - Power, leakage on the workload at TT
     - 56.394, 0.9947 mW
     - 56.148, 0.9959 mW (goals 56.601, 1.0005)
   * - Placed cells, cell area
     - 64,275, 8,902.8 um2
     - 63,294, 8,835.2 um2
   * - Hold buffers (scripts/hold_buffers.tcl)
     - 3,198
     - 2,251 (2,243 of the tree stage, 8 of global route)
   * - SLVT share (own check)
     - 2.08%, 1,334 cells
     - 2.26%, 1,433 cells (RVT 43,156, LVT 18,705)
   * - Wire length
     - 390,307 um
     - 387,237 um
   * - Static IR drop, VDD and VSS
     - 1.69%, 0.75%
     - 1.68%, 0.73%
   * - Port-register skew at SS (sign-off)
     - 31.3 ps
     - 37.8 ps (at most 44.45)
   * - Clock-pin slew at TT (sign-off)
     - 34.0 ps
     - 34.9 ps
   * - Worst signal slew at SS (sign-off)
     - 300.3 ps
     - 303.3 ps (at most 320)
   * - core_clk insertion at SS, skew (own check)
     - 282.8 to 346.0 ps, 63.1 ps
     - 277.2 to 343.3 ps, 66.1 ps
   * - core_clk insertion at FF, skew (own check)
     - 187.0 to 239.9 ps, 52.9 ps
     - 183.9 to 240.8 ps, 57.0 ps
   * - Accumulator loops, worst setup at SS and hold at FF
     - +26.2 ps, +64.1 ps
     - +37.7 ps, +67.1 ps
   * - Short-edge gaps (own check)
     - not measured
     - 11,789: **failed**

**The gaps left.** All 11,752 M1 gaps touch the M1 pad of a via. Most are
VIA12 pads 18 nm wide and 22 nm high that the router puts 9 nm out of a
cell's pin, which leaves the pad's 22 nm side 18 nm from the cell's next pin
(S.2 wants 25) or 22 nm from another pad's tip (S.4 wants 31)::

   (19, 0) VIA_VIA12 (104.364,35.404;104.382,35.426)
   (19, 0) AND2x2_ASAP7_75t_L (104.373,35.397;104.472,35.613)   pin, 9 nm east of the pad's side
   next M1 shape of the same cell ends at x = 104.346 um

The router keeps the LEF's end-of-line rules (an end-of-line is narrower than
25 nm on M1 to M3), which are looser than the manual's 36 nm. The 37 M4 gaps
pair an M4 pad of the grid's via stacks, which lies between the M4 tracks,
with a signal via's line end 42 nm beside it and 9 or 27 nm along. No fix was
tried in this run: the pads' offsets follow the cells' placement against the
M1 grid, and a change of the router's via choice or of the placement sites
would need a new layout.

The layout runs
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-19 (aab95b9, 12 threads)
     - signoff-20 (f07a639, 12 threads)
   * - Synthesis
     - 187 s
     - that of signoff-19, same inputs
   * - Floorplan, placement, scan
     - 77 s, 622 s, 33 s
     - 37 s, 493 s, 30 s
   * - Tree
     - 506 s; 4 of 20 pads out; 2,243 hold buffers
     - 448 s; 2,243 hold buffers
   * - Global route and repair
     - 464 s; setup -63.6 ps before repair, +14.8 ps after
     - 398 s
   * - Detailed route
     - 3,552 s, 26.6 GB; 23,098 violations after the first pass, 0 after
       the seventh
     - 3,077 s, 26.7 GB; 23,450 violations after the first pass, 0 after
       the sixth
   * - Flavour stage
     - 130 s, 930 s, 137 s; setup +10.4 to +13.4 ps, hold at FF -4.96 to
       +4.16 ps
     - 120 s, 833 s, 118 s; setup +2.3 to +5.4 ps, hold at FF -3.28 to
       +5.66 ps
   * - Timing ECO stage
     - 484 s; 21 gates to SLVT (core_clk 274.0 to 343.7 ps), 6 swaps for
       setup, no net routed again; setup +21.0 ps, hold +6.0 ps
     - 433 s; 21 gates to SLVT (core_clk 277.2 to 343.3 ps), setup repaired
       by swaps, no net routed again; setup +21.0 ps, hold +5.7 ps
   * - Final stage
     - 65 s
     - 54 s

Signoff-19 was not signed off as a whole: its layout had the gaps above,
and only the DRC with ``--seed 10`` ran on it. The logs of signoff-20's
tree, global-route and detailed-route stages were not kept: after the run, a
comment of flow/pdn.tcl was corrected, and ``make final_picture`` then began
to build the stages again from the floorplan. It was stopped in detailed
routing, before the flavour stage, so the final databases, the GDS and the
sign-off output above are signoff-20's; the stage times come from the
flow's time log. The routed picture (runs/revision_c_routed.png) was drawn
from the GDS by flow/final_picture.py outside make.

Integration figures
-------------------

The integration notes' section "Revision C" was brought to this layout
after the run. scripts/integration_figures.sh read the build folder with
signoff-20's final databases, views and sign-off output (the report's
6_final.odb sha256 4a5e686530e6 equals the file's, and the built views equal
views/ byte for byte) and gave every figure but one from them. Its scan
chain figure reads reports/scan_chains.txt, which the stopped rebuild wrote
again, first in its scan stage and then in its tree stage: a reading while
it ran gave 1,122 to 1,124 flops per core_clk chain, one after it 1,122 or
1,123. The file is not of this layout either way, so the notes give instead
the chains that scripts/scan_shift_sim.sh shifted through the layout's own
netlist, build/pnr/6_final.v: 1,122 or 1,123 flops per core_clk chain and
125 on chain 7, 7,983 in all (SCAN PASS, the same as in the run's own
checks). The hand-off power text was written by
scripts/handoff_power.py from the run's sign-off report, with the arguments
that ``make handoff`` gives it; ``make handoff`` itself would have built the
layout again from the floorplan. scripts/view_arcs.py --new compared
release 2.0's views (commit 0fc7a6c) with views/: 922 common arcs, 431
moved by more than 10 ps at SS and 166 at FF, and 55 and 9 by more than
25 ps, which runs/signoff-20_arcs_ss.txt and runs/signoff-20_arcs_ff.txt
list. The section gave run signoff-18's figures until commit 0ed0d86; its
arc lists, runs/signoff-18_arcs_ss.txt and runs/signoff-18_arcs_ff.txt, stay
with that run's record (runs/revision_c_clock.rst).
