Release 1.0: run signoff-8
==========================

Release 1.0 is commit 31d4e23. Its clean run, signoff-8, built every stage
and ran the sign-off command at the release bars in one invocation of
``make signoff`` from an empty build folder, and ended in **SIGNOFF PASS**
with every own check passing. This record gives the run, its stage times,
the tool's verdict lines, the flow's reading against sign-off's, and a
before-and-after table against signoff-4. runs/release_candidate.rst tells
of signoff-7, the clean run of the candidate 2b63a92 whose sign-off needed a
second invocation; runs/release_pass.rst tells how this layout came about,
and runs/closure_pass.rst how scan order and hold repair were fixed.

The run
-------

A fresh clone of commit 31d4e23, made beside the project's own checkout so
that the sign-off command finds the locked limits, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME, from 22:02:31 UTC on
2026-12-21 to 01:00:19 UTC on 2026-12-22 (10,668 s), and make exited with 0.
Commit 31d4e23 has the flow inputs of 2b63a92: the two commits between
change only the README, the documents in doc/, runs/ (the record of
signoff-7 among them, in runs/signoff.csv, with which the release compares
its figures) and the Makefile's new ``make record`` target. The sign-off
command takes --record only in a run of its own, so the issues'
``SIGNOFF_FLAGS="--release --record"`` cannot be run in one invocation
(runs/release_candidate.rst); the record was written afterwards, on the same
build folder, by the sign-off command that ``make record`` runs (below).

The layout is signoff-7's. The views this run built equal those in views/
byte for byte, and their header lines name signoff-7, the run that first
built this layout, since the Makefile's RUN_NAME names the views in views/.

.. list-table:: Stage times and peak memory of signoff-8, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 263 s
     - 0.4 GB
   * - Floorplan
     - 17 s
     - 0.5 GB
   * - Placement
     - 643 s
     - 1.5 GB
   * - Scan stitching
     - 50 s
     - 0.9 GB
   * - Clock tree, scan order and repair
     - 380 s
     - 1.6 GB
   * - Global route and repair
     - 705 s
     - 2.5 GB
   * - Detailed route
     - 6,380 s
     - 27.0 GB
   * - ECO (11 flavour swaps, no routing)
     - 623 s
     - 2.8 GB
   * - Fill, GDS, SPEF
     - 104 s
     - 1.2 GB
   * - Hand-off views, one corner a session
     - 153 s (by the files' times)
     - not measured
   * - Sign-off command at the release bars, own checks beside it
     - about 22 min (by the files' times)
     - not measured

The stage times are /usr/bin/time's, from build/pnr/logs/times.txt. Nothing
else heavy ran on the machine while the stages ran.

The flow repeated signoff-7 figure for figure: placement HPWL 270,914.5 um;
2,896 hold buffers from the clock tree stage and 2 more from global route;
detailed routing in five iterations (22,959, 3,910, 2,960, 127 and 0
markers) to 379,274 um and 677,867 vias. Detailed routing took 1 h 46 min
here, against 2 h 29 min for signoff-7 with the same thread count and the
same result. The ECO stage read the extracted wires and made the same 11
flavour swaps as in signoff-7::

   ECO skew: core_clk 267.5 to 342.7 ps at SS, skew 75.2 ps
   ECO as routed, func at SS: worst setup 9.9 ps, worst hold 25.1 ps
   ECO as routed, func at FF: worst setup 211.4 ps, worst hold 2.2 ps
   ECO as routed, shift at SS: worst setup 719.6 ps, worst hold 30.4 ps
   ECO as routed, shift at FF: worst setup 801.9 ps, worst hold 10.0 ps
   ECO: 11 flavour swaps, 1 of them for slew
   ECO after flavour swaps, func at SS: worst setup 9.9 ps, worst hold 25.1 ps
   ECO after flavour swaps, func at FF: worst setup 211.5 ps, worst hold 2.2 ps
   ECO after flavour swaps, shift at SS: worst setup 719.6 ps, worst hold 30.4 ps
   ECO after flavour swaps, shift at FF: worst setup 801.9 ps, worst hold 10.0 ps
   ECO: no further repair needed, the routed database goes on with 11 flavour swaps

So the flow's own routed reading (extracted wires with the cuts' resistance)
has no negative setup or hold slack in either mode at SS or FF.

.. list-table:: The flow's routed reading (ECO stage, after its swaps) against sign-off's, signoff-8 (ps)
   :header-rows: 1

   * - Mode and corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func, SS
     - +9.9
     - +9.9
     - +25.1
     - +25.2
   * - func, FF
     - +211.5
     - +211.0
     - +2.2
     - +2.16
   * - shift, SS
     - +719.6
     - +719.6
     - +30.4
     - +25.2
   * - shift, FF
     - +801.9
     - +801.9
     - +10.0
     - +2.16

Setup agrees to within 0.5 ps. In shift mode the flow reads hold better than
sign-off, since its sessions load both corners and choose a later reference
register for the input budgets (runs/release_pass.rst, "Shift-mode hold in
the flow and in sign-off"). Sign-off's figures are the ones that count.

The own checks
--------------

``make signoff`` ran the own checks four at a time beside the sign-off
command, from 00:38 to 00:44 UTC. Every one passed::

   Starting utilization 51.9% in build/pnr/2_floorplan.odb
   check_floorplan: 8673 checks, 0 failed
   XCHECK PASS
   SLVT 1821 of 63026 cells, 2.89%
   PASS SLVT share
   SS core_clk: 7686 clock pins, insertion 271.5 to 342.7 ps, skew 71.2 ps
   SS ring_clk: 108 clock pins, insertion 127.1 to 143.8 ps, skew 16.8 ps
   PASS clock tree at SS
   PASS accumulator loops at SS
   FF core_clk: 7686 clock pins, insertion 180.9 to 237.8 ps, skew 56.9 ps
   FF ring_clk: 108 clock pins, insertion 79.5 to 91.6 ps, skew 12.1 ps
   PASS clock tree at FF
   PASS accumulator loops at FF
   SCAN PASS 7778 flops on 8 chains

The hold-buffer count (``make hold_buffers``, in the same make)::

   endpoint           clock tree global route final layout
   scan input (SI)           284            1          285
   functional D             1074            0         1074
   memory input             1538            1         1539
   output port                 0            0            0
   other                       0            0            0
   not in final                0            0            0
   total                    2896            2         2898
   Placed cells (no taps, fillers, decaps or memories): 63026, area 8730.78 um2
   Scan wire: 8107 nets, 50037.4 um routed on 8107, 0.0 um half-perimeter on 0 unrouted

The verdict
-----------

The sign-off command ran at the release bars from 00:38 to 01:00 UTC. The
lock check judged the locked limits, and the die-area goal is among the
goals. Its lines, without the notes (build/pnr/logs/signoff.log)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 96 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        14 of 14 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  crossings    7 of 7 items passed, 282 s
   PASS  grid         7 of 7 items passed, 396 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  gatesim      20 of 20 items passed, 496 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  corners      11 of 11 items passed, 504 s
   PASS  macros       15 of 15 items passed, 510 s
   PASS  lvs          7 of 7 items passed, 553 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  clocks       16 of 16 items passed, 836 s
   PASS  constrained  19 of 19 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 836 s
   PASS  sdc          21 of 21 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 849 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  rtl          7 of 7 items passed, 1190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 143 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

The notes that the command prints say what it left out or estimated. Among
them: paths that touch the three SRAM models are estimates, since their
timing views are typical only; the power of the SRAMs is the figure that the
configuration states; the DRC deck ran on 63 of the die's 315 windows; the
equivalence compares with scan_en = 0, and 3 of 24,509 compare points of the
RTL check rest on 20,000 random cycles; the LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck. Three mutants survive (the
specification's verification section).

Every figure in the report (build/signoff/mmse_precoder/report.json) equals
signoff-7's, the RTL simulation's time alone excepted (2.70 against 2.76 s),
and the rebuilt check found the three views equal to those in views/.

The record
----------

The release compared its figures with runs/signoff.csv, the record that a
sign-off run of its own wrote from signoff-7's layout at commit 2b63a92, and
the record check passed with 16 items. Then, with the build folder of
signoff-8 unchanged, the same command that ``make record`` runs::

   signoff run signoff/mmse_precoder.toml --out build/signoff/record -j 8 --record

ran from 01:03 to 01:28 UTC in the same clone, with an empty HOME, and
ended with::

   figures: bench_cycles_per_subband=3314 synth_cells=59530 die_area_um2=29382 core_area_um2=27891 cell_area_um2=8730.8 wire_length_um=3.7927e+05 power_mw=56.592 period_ns=0.889 setup_slack_ns=0.009893 hold_slack_ns=0.002162 timed_endpoints=33452 exceptions=16 excepted_endpoints=268 max_delays_ns=0.889
   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: frozen, antenna, levels, record

The runs/signoff.csv it wrote is byte-identical to the committed one, so the
committed record is signoff-8's record as well. The command was run directly
rather than through ``make record`` only so that make could not touch the
release's build folder; ``make record`` adds nothing but its prerequisites,
which were built.

Other readings of the same build folder
---------------------------------------

- scripts/integration_figures.sh gave every figure of doc/integration.rst as
  it gave them for signoff-7, with one line changed: the hash of the final
  database, whose file holds its date.
- ``make handoff`` built all nine files in build/handoff. The LEF, both
  Liberty models, the netlist and both integration SDCs are byte-identical to
  signoff-7's; the SPEF differs only in its date line; the power text only in
  the database hash; and KLayout's layout comparison found the GDS identical
  to signoff-7's.
- The timing and accumulator-loop excerpts (below) equal signoff-7's line for
  line, the first line with the run's name excepted, and so does the
  specification's accumulator-loop table.

Before and after
----------------

.. list-table:: signoff-4 against signoff-8 (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-8 (release 1.0)
   * - Setup, func at SS and FF (ps)
     - +8.8, +211.6
     - +9.9, +211.0
   * - Hold, func at SS and FF (ps)
     - +13.22, +0.13
     - +25.25, +2.16
   * - Setup, shift at SS and FF (ps)
     - +718.1, +801.3
     - +719.6, +801.9
   * - Hold, shift at SS and FF (ps)
     - +13.22, +0.13
     - +25.25, +2.16
   * - Setup TNS (ps)
     - 0
     - 0
   * - Flow's routed reading, worst setup and hold
     - hold -0.9 at FF (srs_data[19])
     - no negative slack (above)
   * - Placed cells
     - 65,695
     - 63,026
   * - Cell area (um2)
     - 8,925.2
     - 8,730.8
   * - Wire length (um), vias
     - 364,643, 676,310
     - 379,274, 677,867
   * - Power at the workload (mW)
     - 56.53
     - 56.59
   * - Static IR drop (%)
     - 1.54
     - 1.63
   * - Clock insertion and skew at SS, own check (ps)
     - 281.0 to 344.8, 63.8
     - 271.5 to 342.7, 71.2
   * - Clock insertion and skew at FF, own check (ps)
     - 183.0 to 234.7, 51.7
     - 180.9 to 237.8, 56.9
   * - Clock skew, sign-off (ps)
     - 63.8
     - 70.8
   * - Port skew at SS (ps)
     - 35.5
     - 41.3
   * - SLVT share
     - 2.51%
     - 2.89%
   * - Hold buffers: scan inputs, D inputs, memory inputs, output ports
     - 4,101, 552, 875, 0
     - 285, 1,074, 1,539, 0
   * - Hold buffers in all (tree stage, global route)
     - 5,528 (5,522, 6)
     - 2,898 (2,896, 2)
   * - Build
     - two invocations, 852ab5f to 4a2ae4b
     - one invocation at 31d4e23

signoff-4's figures are from runs/second_full_pass.rst and
runs/closure_pass.rst. runs/release_candidate.rst has signoff-6 and
signoff-7 beside them; signoff-7's column equals signoff-8's.

The worst five setup paths of each path group at SS and the worst hold paths
at FF are in runs/signoff-8_timing.txt, and the accumulator-loop paths of the
worst lane at SS and FF in runs/signoff-8_accumulator.txt, both written by
scripts/timing_excerpt.py and scripts/accumulator_excerpt.py from this run's
reports.

ECO probe eco-5: new cells routed from a fresh session
------------------------------------------------------

To see the ECO stage add cells and route them on this layout, a copy of
flow/eco.tcl with a hold margin of 3 ps in place of 1 ps ran on a copy of
signoff-8's routed database (the probe's script and database stay outside
the repository). It made the same 11 flavour swaps, then read two endpoints
below 3 ps of hold at FF, placed two hold buffers (worst hold then 3.0 ps),
legalized them with every other cell locked, and left four nets to route
again, in 613 s.

flow/eco_route.tcl then routed the copy in a session of its own, 7 threads:
the detailed router stopped 15 minutes in with::

   [ERROR DRT-1231] Pin u_inversion/u_coef_store/g_column\[5\].g_row\[4\].value\[9\]$_DFF_P_/D does not have access point

on a net that the ECO had not touched. As 'signoff help closing' advises,
flow/eco_route.tcl now takes the pins that DRT-1231 names from the router's
log, removes the wires of their nets, keeps their guides and routes again in
the same session, up to four attempts. On the same copy, with 12 threads, the
first attempt stopped on the same pin, the wires of net3594 (37 pins) were
removed, and the second attempt went past it. But the router, working
through every tile of the block from this fresh session, read 950 markers
after its first pass (23 min 36 s) and 911 after the second (20 min 48 s,
27.2 GB peak): 293 metal-spacing markers on M1, which carries no routing,
and 618 on M2, which the passes did not reduce. The routing that signoff-8
wrote in its own session had none. The probe was stopped there, after 58
minutes. Why a fresh session reads these markers was not found, so the ECO
stage's routing of new cells is still not run to its end on this block.

What stays open
---------------

- The ECO stage's routing of new cells from a fresh session: DRT-1231 now has
  its remedy, but the router then reads about 900 metal-spacing markers on M1
  and M2 that it does not repair (probe eco-5, above). This layout needed no
  new cell.
- Antenna rules: the kit has none, and the sign-off command reports the
  antenna check as not applicable.
