Closure pass
============

This pass fixed at their cause the three weak points that signoff-4 left:
5,522 hold buffers from the clock tree stage, a hold reading of -0.9 ps in
the flow's own routed extraction on srs_data[19], and an ECO stage that could
only swap threshold flavours. The RTL stayed at its freeze and the outline at
208.872 x 140.67 um. The experiments below started from signoff-4's databases
(runs/second_full_pass.rst), and the pass ended with one clean run at one
commit, signoff-5.

Hold buffers against the scan order
-----------------------------------

scripts/hold_buffers.tcl counts the buffers that repair_timing -hold names
hold<N>, by the stage that inserted them and by the endpoint that each one
serves. It follows a buffer's fanout through any combinational cell to the
first register, memory or port pin, and counts a buffer that reaches several
kinds under the endpoint with the least hold slack (558 buffers of
signoff-4). On signoff-4 it gave:

.. list-table:: Hold buffers of signoff-4
   :header-rows: 1

   * - Endpoint
     - Clock tree stage
     - Global route stage
     - Final layout
   * - Scan input (SI)
     - 4,099
     - 2
     - 4,101
   * - Functional D input
     - 549
     - 3
     - 552
   * - Memory input
     - 874
     - 1
     - 875
   * - Output port
     - 0
     - 0
     - 0
   * - Total
     - 5,522
     - 6
     - 5,528

Three quarters of them served SI pins. The chains had been stitched by
location before the tree existed, so a chain stepped between leaves at random,
and every step from an early leaf to a later one failed hold in shift mode at
FF by up to the skew between the leaves. flow/scan_order.tcl now stitches
each domain again once the tree is built (specification, "Scan"). The chains
take whole leaves in falling order of clock arrival in 6 ps bins, and a
domain's leaves are shared out west to east in runs of equal flop count.

The first version took the leaves in exact falling order. Every chain then
crossed its strip about a hundred times, and setup before repair at the clock
tree stage fell from -67.9 to -136.8 ps (TNS -13,588 ps), from long SI wires
on functional outputs. With 6 ps bins, run north and south in turn, on
signoff-4's placement (run cts-5):

.. code-block:: text

   Scan chain 0 (core_clk): 1096 flops on 128 leaves
   ...
   Scan chain 7 (ring_clk): 108 flops on 12 leaves
   worst slack max -69.55
   worst slack min -37.98
   [INFO RSZ-0046] Found 1359 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1618 hold buffers.

against 3,955 endpoints and 5,522 buffers before. With the hold margin of the
next section added (run cts-6), the stage inserted 2,446 and global route 12.

Hold at global route against the routed reading
-----------------------------------------------

On signoff-4 the path from srs_data[19] into u_srs_ingest/bank_wdata[19] read
+5 ps after repair at global route and -0.9 ps in the ECO stage's extraction.
Both readings of that path, at FF:

.. code-block:: text

   global route:  input91/Y -> bank_wdata[19]/D   15.32 ps wire, hold time 1.09 ps, slack +11.98
   extracted:     input91/Y -> bank_wdata[19]/D    5.33 ps wire, hold time 3.05 ps, slack  -0.93

The clock side differed by 0.3 ps. The input buffer sits at the west pins and
the register 72 um away, and the guides take the net on M4 and M5. The global-route estimate takes the platform's layer resistance and
capacitance, which read that wire three times slower than the extraction
rules. Across the 2,743 hold endpoints that both readings put within 30 ps:

.. list-table:: Routed minus global-route hold slack at FF, signoff-4 (ps)
   :header-rows: 1

   * - Endpoint
     - Count
     - Worst
     - 10th percentile
     - Median
   * - Input-port paths
     - 61
     - -13.9
     - -3.4
     - -0.3
   * - Memory inputs
     - 116
     - -7.5
     - -3.0
     - -0.4
   * - Scan inputs
     - 2,327
     - -8.4
     - -1.9
     - -0.4
   * - Functional D inputs
     - 239
     - -5.1
     - -2.6
     - -0.7

Only input-port paths and memory inputs start near zero slack, since their
budgets leave no clock-to-output delay in hand. The flow therefore repairs
their hold 10 ps tighter than the specification asks up to global route
(flow/setup.tcl: the input ports' minimum delay at -10 ps and 18 ps of hold
uncertainty at the memories' clock pins). The ECO stage and sign-off read the
specification's figures.

ECO stage that adds cells
-------------------------

The stage (specification, "Routing and ECO") extracts, reads both modes at SS
and FF, repairs setup by swaps and sizing and hold by delay buffers that it
places itself, legalizes only its own cells, and routes the touched nets in a
second session. Its runs on signoff-4's routed database, with a 3 ps margin so
that it had work to do:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - eco-1
     - repair_timing for setup and hold, global route incremental and detailed
       route in the session
     - repair_timing -hold re-estimated every net and found nothing to do
       (-0.9 ps read as +4.7 ps); the detailed route reached 771,726 markers
       at 30% and was stopped
   * - eco-2
     - own hold buffers, no global route
     - the pin swap of setup repair crashed in the global router's callback
       (signal 11 in GlobalRouter::addDirtyNet)
   * - eco-3
     - incremental mode opened and left open, routing in a second session
       from the written database
     - 771,933 markers at 30%
   * - probe A
     - one wire removed from the routed database, fresh session
     - 375 markers at 30%
   * - probe A2
     - the same with detailed_route -no_pin_access
     - 375 markers at 30%
   * - probe E
     - one wire removed after extract_parasitics in the session that wrote it
     - 772,065 markers at 30%
   * - eco-4
     - edits on a copy read apart from the session, guides over the touched
       nets' pins
     - one pin swap took setup from -0.5 to +8.8 ps; four buffers took hold
       from -0.9 to +4.7 ps; the router walked every tile and stood at 986
       markers after its first pass (17 minutes) and 891 a pass later
       (stopped)

So the database that an extraction has touched must not be routed again, and
the copy fixes that. But the detailed router is only incremental within the
session that routed the block: from a fresh session it works through every
tile again, at close to the cost of the whole route (15,488 markers after the
first pass and about 90 minutes on signoff-4). The stage now repairs only
what reads below 1 ps, and global route keeps 15 ps of setup in hand, since
signoff-4's routed setup came out 5.6 ps below its global-route reading
(+5.1 to -0.5 ps).

signoff-5: the clean run
------------------------

A fresh clone of commit c4bfb1b ran `make signoff SIGNOFF_FLAGS=--record
THREADS=8` in one invocation, with an empty build folder and HOME, from
05:58 UTC. Two earlier starts of the same name were stopped and left nothing
behind: one at ae2d5a1 during placement, to move the ECO's edits onto a copy
(above), and one at c4bfb1b with 12 threads during global routing, when its
clock-leaf figures looked wrong. The second showed that placement does not
depend on the thread count (HPWL 270,914.5 um after legalization at 12 and at
8 threads). It differs from signoff-4's (270,867.8 um), although no input of
placement changed except the hold constraints of flow/setup.tcl. We have not
found out why.

.. list-table:: Stage times and peak memory of signoff-5, 8 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 164 s
     - 0.4 GB
   * - Floorplan
     - 12 s
     - 0.5 GB
   * - Placement
     - 491 s
     - 1.5 GB
   * - Scan stitching
     - 33 s
     - 0.8 GB
   * - Clock tree, scan order and repair
     - 287 s
     - 1.6 GB
   * - Global route and repair
     - 504 s
     - 2.5 GB
   * - Detailed route
     - 4,643 s
     - 24.1 GB
   * - ECO (no repair needed)
     - 246 s
     - 2.0 GB
   * - Fill, GDS, SPEF
     - 56 s
     - 1.2 GB
   * - Hand-off views, one corner a session
     - 104 s
     - not measured
   * - Sign-off command, both modes, 29 checks
     - 1,090 s
     - not measured
   * - Own checks
     - 1,986 s, of which about 800 s went to running the ECO stage three more
       times (below)
     - not measured

The clock tree stage read setup at -193.8 ps before repair (TNS -17,426 ps),
repaired it to +5.5 ps, and inserted 2,807 hold buffers for 1,525 endpoints,
which left setup at +0.2 ps. Global route read -45.9 ps and -1.7 ps, and
repair left +14.6 ps and +4.3 ps with 50 more hold buffers. Detailed routing
took 77 minutes and ended with no marker (380,316 um, 679,020 vias). The ECO
stage then read, with extracted wires and the specification's figures::

   ECO skew: core_clk 270.5 to 350.2 ps at SS, skew 79.7 ps
   ECO as routed, func at SS: worst setup 7.1 ps, worst hold 4.1 ps
   ECO as routed, func at FF: worst setup 204.5 ps, worst hold 4.9 ps
   ECO as routed, shift at SS: worst setup 718.8 ps, worst hold 28.2 ps
   ECO as routed, shift at FF: worst setup 801.5 ps, worst hold 9.6 ps
   ECO: no repair needed, the routed database goes on unchanged

So the flow's own routed reading had no negative slack in either mode, and
the ECO stage left the database as it was. Sign-off read the same layout::

   PASS  slack        36 of 36 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 556 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 112 s
   SIGNOFF PASS mmse_precoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: The flow's routed reading against sign-off's, signoff-5 (ps)
   :header-rows: 1

   * - Mode and corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func, SS
     - +7.1
     - +7.1
     - +4.1
     - +3.0
   * - func, FF
     - +204.5
     - +204.4
     - +4.9
     - +4.9
   * - shift, SS
     - +718.8
     - +718.8
     - +28.2
     - +3.0
   * - shift, FF
     - +801.5
     - +801.5
     - +9.6
     - +4.9

Setup agrees to 0.1 ps. In func mode the flow's worst hold at SS was 1.1 ps
better than sign-off's. In shift mode sign-off read the same hold as in func
mode (+3.0 and +4.9 ps), where the flow, with constraints/shift.sdc, read
+28.2 and +9.6 ps. We have not traced which paths sign-off times there that
the flow does not.

The own checks then ran on the same layout (the hashes of 6_final.odb and
6_final.gds equal those in sign-off's report) and one of them failed::

   check_floorplan: 8673 checks, 0 failed
   FAIL core_clk insertion delay 350.2 ps over 350 ps
   PASS SLVT share                       (1,949 of 63,015 cells, 3.09%)
   SCAN PASS 7778 flops on 8 chains
   PASS accumulator loops at SS
   PASS accumulator loops at FF
   XCHECK PASS

The clock tree check stops at its first failing corner, so FF was not read by
it; the ECO stage read SS only as well. make ended with exit 2, so signoff-5
is not signed off, and the miss stands in signoff/pending. The latest register
is u_lanes/u_fusion/weight_pair[27], and its clock path shows the cause::

   25.34  266.82 ^ clkbuf_4_15_0_u_lanes/u_fusion/sample_clk/Y (BUFx12_ASAP7_75t_SL)
   32.52  299.34 ^ clkleaf_split_53998/Y (BUFx12_ASAP7_75t_SL)
   26.93  326.27 ^ clkleaf_split_154008/Y (BUFx12_ASAP7_75t_SL)
   23.93  350.20 ^ clkleaf_split_364029/Y (BUFx12_ASAP7_75t_SL)

The leaf splitting of the clock tree stage split the same branch in each of
its three rounds, because the slew it read at the far registers (89.5 ps at
SS, with the new buffers not yet legalized) did not fall after a split. It put
36 buffers in (4 on signoff-4's placement), three of them in series here. The
same branch also sets the skew, 79.7 ps against the limit of 80. After the
stage, with the buffers legalized, the worst leaf read 40.6 ps. flow/clock_leaves.tcl now never
splits a half again. On signoff-5's scan database the clock tree stage then
added 6 buffers, the worst leaf again read 40.6 ps at SS, and 2,896 hold
buffers went in. No full run has used it yet.

A second fault showed in the make: with no repair, the ECO stage copied the
routed database with its old date, so every own check that depends on the
layout ran the ECO stage again. It left the same database each time, and the
final files kept their hashes. The copy now takes the current date.

Before and after
----------------

.. list-table:: signoff-4 against signoff-5
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - Setup, func at SS (ps)
     - +8.8
     - +7.1
   * - Setup, func at FF (ps)
     - +211.6
     - +204.4
   * - Hold, func at SS (ps)
     - +13.22
     - +2.98
   * - Hold, func at FF (ps)
     - +0.13
     - +4.92
   * - Setup, shift at SS (ps)
     - +718.1
     - +718.8
   * - Setup, shift at FF (ps)
     - +801.3
     - +801.5
   * - Hold, shift at SS (ps)
     - +13.22
     - +2.98
   * - Hold, shift at FF (ps)
     - +0.13
     - +4.92
   * - Placed cells
     - 65,695
     - 63,015
   * - Cell area (um2)
     - 8,925.2
     - 8,737.3
   * - Utilization (%)
     - 54.6
     - 53.9
   * - Wire length (um)
     - 364,643
     - 380,317
   * - Vias
     - 676,310
     - 679,020
   * - Power at the workload (mW)
     - 56.53
     - 56.62
   * - Static IR drop (%)
     - 1.54
     - 1.63
   * - Clock latency, mean at SS (ps)
     - 312.2
     - 308.4
   * - Clock skew (ps)
     - 63.8
     - 79.5
   * - Port skew (ps)
     - 35.5
     - 41.2
   * - Clock-pin slew at TT (ps)
     - 49.4
     - 36.0
   * - Die area (um2)
     - 29382.0
     - 29382.0
   * - Setup TNS (ps)
     - 0
     - 0
   * - Clock insertion at SS, own check (ps)
     - 281.0 to 344.8
     - 270.5 to 350.2
   * - Clock skew at SS, own check (ps)
     - 63.8
     - 79.7
   * - Clock insertion and skew at FF, own check (ps)
     - 183.0 to 234.7, 51.7
     - not read
   * - SLVT share
     - 2.51%
     - 3.09%
   * - Hold buffers, scan inputs
     - 4,101
     - 284
   * - Hold buffers, functional D inputs
     - 552
     - 1,036
   * - Hold buffers, memory inputs
     - 875
     - 1,537
   * - Hold buffers, output ports
     - 0
     - 0
   * - Hold buffers in all (tree stage, global route)
     - 5,528 (5,522, 6)
     - 2,857 (2,807, 50)
   * - Scan wire, routed (um)
     - 38,102
     - 50,724
   * - Accumulator loops, worst setup at SS and hold at FF (ps)
     - +239.6, +49.4
     - +238.6, +48.9

Setup TNS is zero in both, since no endpoint fails. The scan order took the
SI hold buffers from 4,101 to 284 and the placed cells down by 2,680. The
memory and functional D buffers rose, by 662 and 484: the memories' and input
ports' 10 ps of extra hold margin put in most of the first, and the tree and
the placement differ from signoff-4's. The scan wire grew by a third, since a
chain now crosses its strip once per arrival bin. Power and IR drop barely
moved. The worst setup and hold paths and the accumulator-loop paths are in
runs/signoff-5_timing.txt and runs/signoff-5_accumulator.txt, and the
accumulator table per lane is in the specification, "Timing budget".

What was not run: the clock tree check at FF, a full run with the corrected
leaf splitting, and the ECO stage's routing to its end on a database that
needed it.
