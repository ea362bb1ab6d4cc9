Urubamba-MMSE build flow
========================

The Makefile builds mmse_precoder under build/. Synthesis runs in
OpenROAD-flow-scripts with flow/config.mk, and every later stage is an
OpenROAD session of our own that reads the last stage's database in build/pnr
and writes the next. A stage depends on a stamp of its inputs' content, so a
fresh checkout with new file dates redoes only the stages whose inputs
changed. THREADS sets the thread count (8 by default).

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it does
   * - ``make synth``
     - flow/config.mk
     - Yosys synthesis through ORFS, with the project's list of cells not to use
   * - ``make floorplan``
     - flow/floorplan.tcl, flow/pdn.tcl, flow/spares.tcl, flow/scan_swap.tcl
     - outline, memories, keep-outs, taps, pins, power grid, spare cells
       (revision B) and scan flops
   * - ``make place``
     - flow/place.tcl, flow/mirror.tcl
     - global and detailed placement, then cell mirroring in an order that
       depends only on the layout
   * - ``make scan``
     - flow/scan_stitch.tcl
     - scan chains, split by clock domain
   * - ``make cts``
     - flow/cts.tcl, flow/clock_pads.tcl, flow/mirror.tcl
     - clock tree without dummy loads, balancing pads that bring a branch
       past the unpadded ones taken out, late clock gates moved up the tree,
       scan order of the tree, setup and hold repair
   * - ``make route``
     - flow/route.tcl, flow/droute.tcl
     - global route with its repair, then detailed routing in a session of
       its own, so that a stop there resumes without global routing again
   * - ``make flavour``
     - flow/flavour.tcl, flow/flavour_readings.tcl
     - threshold-voltage swaps on the routed database with extracted wires,
       with readings of both modes at SS and FF before and after them; the
       specification's "Revision B" section gives the rule
   * - ``make eco``
     - flow/eco.tcl, flow/eco_route.tcl
     - setup and hold repair on the routed database with extracted wires.
       Core_clk clock gates behind pins later than 340 ps go to SLVT. Setup
       is repaired by flavour swaps first, which keep footprint, pins and
       wires, and by sizes only where they leave a miss; hold by a slower
       flavour of the failing endpoint's driver first, and by buffers only
       below the hold goal. New and resized
       cells are legalized alone and only their nets are routed again, in a
       session that still walks the whole layout (README, open items).
       Without a miss the database goes on unchanged.
   * - ``make finish``
     - flow/finish.tcl
     - fill, final database, DEF, netlist, GDS and SPEF
   * - ``make views``
     - flow/views.tcl
     - abstract LEF and a Liberty model at SS and at FF, one corner a
       session, with RUN_NAME in their first line

Checks and reports
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make report``
     - timing at SS and FF on the placed design, the lane paths, and the
       placed picture coloured by unit
   * - ``make final_picture``
     - the routed signal metals drawn from the GDS
   * - ``make check_floorplan``
     - holds the placed design and the flow's settings to the floorplan and
       scan targets (utilization, keep-outs, pin sides, pin widths and
       tracks, macro orientation, chains, routing layers)
   * - ``make check_floorplan_bad``, ``make check_floorplan_bad_pin``
     - the same check on spoiled copies, where it must fail
   * - ``make clock_tree_check``
     - insertion delay and skew of every clock at SS and FF
   * - ``make slvt_share``
     - share of SLVT cells
   * - ``make scan_shift_sim``
     - shift simulation through every chain of the final netlist
   * - ``make accumulator_paths``
     - worst accumulator-loop path of every lane at SS and FF, with its
       threshold-voltage mix
   * - ``make hold_buffers``
     - hold buffers of the tree and global-route stages by the endpoint kind
       they serve
   * - ``make lef_pins``
     - SIZE and PIN sections of the built abstract against release 1.1's
       (views/release_1_1), with the new shapes of core_clk and core_rst_n
   * - ``make short_edge_gaps``
     - gaps at the short edges of M1 to M7 in the final GDS against the
       design rule manual, which sign-off's DRC deck does not measure in full
   * - ``make spare_dry_run``
     - ECO 1's eight holding flops mapped to the nearest ring-area spare
       flops, with each spare's clock leaf and chain
   * - ``make leakage``
     - leakage of the final layout at TT, SS and FF by flavour
   * - ``make clock_power``
     - clock network power of a stage's database (CLOCK_POWER_ODB, 4_cts.odb
       by default) at TT with placement estimates and every clock toggling:
       a readout for comparing two trees before routing, not sign-off's power
   * - ``make reset_xcheck``
     - four-state simulation in Icarus, in which no control output may be
       unknown after reset
   * - ``make own_checks``
     - every own check above on the final layout, four at a time (OWN_JOBS)
   * - ``make cases``
     - case files of tests/cases rebuilt from the reference model
   * - ``make ci``
     - every check of a landing (scripts/ci_checks.sh)
   * - ``make run_excerpts``
     - short excerpts of a whole run's timing and accumulator reports for
       runs/, named by RUN_NAME
   * - ``make clean``
     - removes the flow's results, databases, logs and reports

Sign-off and hand-off
---------------------

``make signoff`` builds every stage from a clean checkout through the views,
then runs the sign-off command with the own checks beside it. The command
compares the views that it finds with those in views/. SIGNOFF_FLAGS passes
flags to the command (``--release`` for a release). The command refuses
``--record`` beside ``--release``, because a release compares its figures
with the record. ``make record`` therefore renews runs/signoff.csv in a
sign-off run of its own on a built layout.

``make handoff`` collects the GDS, LEF, Liberty at SS and FF, netlist, SPEF,
an integration SDC per mode and the power figures in build/handoff. The
power text comes from the sign-off report, which must be of the same layout.
The integration notes describe each file.

Releases
--------

A release is a commit whose clean ``make signoff SIGNOFF_FLAGS=--release``,
run in one invocation from an empty build folder, gives SIGNOFF PASS and
passes every own check, and which carries its own views. views/ changes only
with the layout, and RUN_NAME in the Makefile names the run that built the
views in views/. A later release keeps every earlier one buildable from its
own commit.

The sign-off command finds the locked limits only in a checkout that has them
beside it. A release run, or the rebuild of an old release, is therefore made
from a clone of the commit placed beside the project's own checkout::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME. The README names the commit
and run of every release.

Run time
--------

A full run of revision B takes about 1 h 45 min on 12 threads, and most of
it is detailed routing, which needs 24 to 28 GB.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Threads
     - Time
     - Peak memory
   * - signoff-5
     - clean ``make signoff`` at c4bfb1b
     - 8
     - 2 h 38 min
     - 24.1 GB
   * - signoff-7
     - release 1.0 candidate
     - 12
     - 3 h 29 min to the views
     - 26.3 GB
   * - signoff-8
     - release 1.0
     - 12
     - 2 h 35 min to the views (1 h 46 min in detailed routing), then 22
       minutes of sign-off and own checks
     - 27.0 GB
   * - signoff-10
     - release 1.0 and ECO 1
     - 12
     - 2 h 23 min
     - 28.1 GB
   * - signoff-11
     - release 1.0, ECO 1 and ECO 2, with other sign-off runs beside it
     - 12
     - 3 h 6 min
     - 27.4 GB
   * - signoff-13
     - revision B (release 2.0), with the flavour stage, views, sign-off
       and own checks
     - 12
     - 1 h 44 min
     - 26.4 GB
   * - signoff-14
     - revision B candidate, stage by stage with other runs beside it
     - 12
     - about 2 h 40 min, of it 1 h 0 min in detailed routing
     - 26.3 GB
   * - signoff-15
     - release 2.0, with the flavour stage, views, sign-off and own checks
     - 12
     - 2 h 6 min
     - 26.6 GB

signoff-10 and signoff-11 ran on a faster machine than the earlier runs.
Head's ``make signoff`` builds revision C, and releases 1.0 to 2.0 rebuild
from their own commits.

ECO targets of releases 1.1 and 1.2
-----------------------------------

These targets belong to the commits of release 1.1 (cfa7f35, ECO 1, in
eco/eco.mk) and release 1.2 (6a1b900, ECO 2, in eco/eco2.mk), and are run in
a clone of those commits. At those commits ``make signoff`` goes on to ECO 1
once release 1.0 is signed off, since ECO 1's detailed route does not fit in
memory beside the sign-off command, and at 6a1b900 on to ECO 2 after ECO 1.

ECO 1 works on copies under build/eco:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco_source``
     - the tree copied and patched with eco/subbands_hold_rtl.patch and
       eco/subbands_hold_bench.patch
   * - ``make eco_synth``
     - synthesis of the patched copy with release 1.0's settings
   * - ``make eco_edit``
     - the changed cones copied into release 1.0's routed database, then
       placed and stitched
   * - ``make eco_route``
     - the edited placement, locked, routed from new guides with every wire
       destroyed, then timed as routed
   * - ``make eco_route_rounds``
     - the open incremental route in rounds with every other wire held,
       wiring copy, check and timing (not part of the release)
   * - ``make eco_finish``, ``make eco_views``
     - fill, GDS, netlist and SPEF, then the views, by the release's scripts
   * - ``make eco_bench``
     - the ECO configuration's bench on the patched copy (in CI)
   * - ``make eco_own_checks``
     - clock tree, SLVT share, scan shift, accumulator loops and the
       four-state check on the ECO layout
   * - ``make eco_frozen_table``
     - the [frozen] exceptions generated from the edit record, compared with
       those in signoff/mmse_precoder_eco1.toml
   * - ``make eco_signoff``, ``make eco_record``
     - the ECO's sign-off with its own checks beside it, and the record run
   * - ``make eco_handoff``
     - the ECO layout's hand-off in build/eco/handoff
   * - ``make eco_picture``
     - the ECO region, with added cells framed in red and removed gates in
       black

ECO 2 works under build/eco2 and reads the RVT views only in its own
sessions:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco2_swap``
     - the flavour swaps on ECO 1's final database, timed at SS
   * - ``make eco2_finish``
     - final database, DEF, netlist, GDS and SPEF without fill or routing,
       then both modes timed at SS and FF as routed
   * - ``make eco2_views``
     - abstract LEF and Liberty models of the ECO 2 layout
   * - ``make eco2_leakage_release``
     - release 1.1's leakage and the swap-only bound at TT, SS and FF
   * - ``make eco2_own_checks``
     - clock tree, SLVT share, scan shift, accumulator loops, the four-state
       check, the LEF twins of swapped cells, the leakage table and the
       hashes of the release 1.0 and ECO 1 databases
   * - ``make eco2_signoff``, ``make eco2_record``
     - the ECO 2 sign-off with its own checks beside it, and the record run
   * - ``make eco2_handoff``
     - the ECO 2 layout's hand-off in build/eco2/handoff
   * - ``make eco2_picture``
     - cells by flavour (runs/eco2_vt.png)

ECO 3
-----

eco/ holds ECO 3's patches and scripts, which add STATUS bits 1 and 2 to
release 2.0's routed layout by spare cells. They run at commit a2701b7,
whose Makefile includes eco/eco3.mk (``make eco3_route``, ``make
eco3_signoff`` and the other eco3 targets, described in that commit's copy of
this page). At head no target and no CI check uses them, since revision C
has both bits in its RTL.
