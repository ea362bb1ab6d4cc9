Release pass
============

This pass set out to declare release 1.0: one clean `make signoff` with
`SIGNOFF_FLAGS="--release --record"` at a commit that carries its own views.
The views must be committed before the run that rebuilds them, so a
preparatory run of the present flow built the layout and the views first, and
the release run was to follow at the commit that holds them. The sign-off
command, run in full on the preparatory layout, failed two checks, so release
1.0 is not declared. Both misses are mended by the ECO stage now, shown on the
same routed database, and the release run itself is still to be made.

The layout runs of this pass used 12 threads, on a machine about 1.5 times
slower per stage than signoff-5's (placement 809 s against 491 s, detailed routing
1 h 59 min against 77 min).

signoff-6: the preparatory layout
---------------------------------

A fresh clone of commit f7d44db ran `make views THREADS=12` (run name
signoff-6) with an empty build folder and HOME, from 10:59 to 13:46 UTC. Its flow differs
from signoff-5's only in flow/clock_leaves.tcl, which now splits a leaf once,
and in the date that the ECO stage gives its copy. A first start with 8
threads was stopped in scan stitching, to give detailed routing 12. Commit
d8ec900 then took its
abstract LEF and Liberty models into views/ and emptied signoff/pending.

.. list-table:: Stage times and peak memory of signoff-6, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 286 s
     - 0.4 GB
   * - Floorplan
     - 19 s
     - 0.5 GB
   * - Placement
     - 809 s
     - 1.5 GB
   * - Scan stitching
     - 49 s
     - 0.9 GB
   * - Clock tree, scan order and repair
     - 306 s
     - 1.6 GB
   * - Global route and repair
     - 657 s
     - 2.5 GB
   * - Detailed route
     - 7,423 s
     - 25.9 GB
   * - ECO (no repair needed)
     - 284 s
     - 2.0 GB
   * - Fill, GDS, SPEF
     - 68 s
     - 1.2 GB
   * - Hand-off views, one corner a session
     - about 200 s
     - not measured

Placement came out as signoff-5's (HPWL 270,914.5 um). The clock tree stage
split three leaves of fusion's sample clock once each (6 buffers, where
signoff-5 put in 36 with three in series on one branch), read setup at -125.6
ps before repair (TNS -9,404 ps), and left +3.0 ps and +7.6 ps with 2,896 hold
buffers. Global route read -45.4 and -1.6 ps and left +15.4 and +5.8 ps with 2
more hold buffers. Detailed routing took five iterations (22,959, 3,910,
2,960, 127 and 0 markers) to 379,274 um and 677,867 vias. The ECO stage read::

   ECO skew: core_clk 267.5 to 342.7 ps at SS, skew 75.2 ps
   ECO as routed, func at SS: worst setup 9.9 ps, worst hold 25.1 ps
   ECO as routed, func at FF: worst setup 211.4 ps, worst hold 2.2 ps
   ECO as routed, shift at SS: worst setup 719.6 ps, worst hold 30.4 ps
   ECO as routed, shift at FF: worst setup 801.9 ps, worst hold 10.0 ps
   ECO: no repair needed, the routed database goes on unchanged

The whole sign-off command then ran on this layout in its build folder, with
the views copied into views/ as d8ec900 has them and no pending rows, beside
the own checks (`make signoff THREADS=4 OWN_JOBS=3`, the new Makefile, without
--release or --record)::

   PASS  rebuilt      3 of 3 items passed
   PASS  slack        36 of 36 items passed
   FAIL  electrical   9 of 13 items passed
   FAIL  clocks       15 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF FAIL mmse_precoder (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, levels

The lock check had nothing to judge, because the clone stood where the
locked limits cannot be found beside it. Every own check passed::

   check_floorplan: 8673 checks, 0 failed
   SS core_clk: 7686 clock pins, insertion 267.5 to 342.7 ps, skew 75.2 ps
   FF core_clk: 7686 clock pins, insertion 179.4 to 237.8 ps, skew 58.4 ps
   PASS SLVT share
   SCAN PASS 7778 flops on 8 chains
   PASS accumulator loops at SS
   PASS accumulator loops at FF
   XCHECK PASS

So the clock insertion miss of signoff-5 is gone: the latest core_clk register
is 7.3 ps inside the 350 ps target at SS, and FF was read too.

The two misses
--------------

Signal slew::

   fail slew/func/SS: 28 pins over; worst u_fused0/_1499_/A1 0.3335 ns (at most 0.32)
   fail slew/func/FF: 5 pins over; worst u_fused0/_1499_/A1 0.3213 ns (at most 0.32)

All 28 pins hang on one net in the fused-buffer wrapper, driven by an INVx4
from read_pending to 64 AO21 cells (52.3 fF). Its driver slew is 140 ps, and
the far end of the extracted wire reads 333.5 ps. Global-route repair met the
320 ps limit with estimated wires, and the ECO stage did not read slew. With
sign-off's parasitics, an SLVT INVx4 in the same place reads 318.2 ps, an
INVx5 313.6 ps and an INVx8 285.9 ps.

Port-register skew::

   fail port_skew/func/SS/core_clk: 0.045089 ns (at most 0.04445), u_lanes/u_fusion/csi_sample[3]$_DFF_P_/CLK at 0.2632, mean 0.3082; 1 of 294 port registers over

The leaf clkbuf_4_6_0 of fusion's sample clock drives seven of the CSI sample
registers 45.1 ps before the mean arrival, against 5% of the period (44.45 ps).
signoff-5 had 41.2 ps. An LVT BUFx12 there makes the leaf 4.2 ps later.

The ECO stage (flow/eco.tcl) now mends both with flavour swaps, which keep
footprint, pins and wires and so need no routing. After its first reading it
lowers the slew limit by 1 ps, swaps every LVT driver of a pin over it to SLVT,
and swaps the leaf buffer of every port register that lies more than 40.45 ps
(5% of the period less 4 ps) before the mean arrival of core_clk to LVT. The
4 ps cover the difference between its own reading of the arrivals (late
arrival at SS without derates, over every register and memory clock pin) and
sign-off's. It then reads timing again, and if nothing else needs repair it
writes the routed database with the swaps as 5_eco.odb.

signoff-7 views: the ECO on signoff-6's routed database
--------------------------------------------------------

A copy of signoff-6's build folder ran the new ECO stage, fill, GDS and views
(`make views THREADS=4`, run name signoff-7) from 14:32 to 14:55 UTC::

   ECO: port register u_lanes/u_fusion/csi_sample[17]$_DFF_P_ at 267.5 ps, 45.9 ps before the mean 313.4 ps
   (66 more port registers between 40.5 and 45.9 ps before the mean)
   ECO: 11 flavour swaps, 1 of them for slew
   ECO after flavour swaps, func at SS: worst setup 9.9 ps, worst hold 25.1 ps
   ECO after flavour swaps, func at FF: worst setup 211.5 ps, worst hold 2.2 ps
   ECO after flavour swaps, shift at SS: worst setup 719.6 ps, worst hold 30.4 ps
   ECO after flavour swaps, shift at FF: worst setup 801.9 ps, worst hold 10.0 ps
   ECO: no further repair needed, the routed database goes on with 11 flavour swaps

The 67 port registers hang on ten leaves. The whole sign-off command and the
own checks then ran there, with these views in views/ and no pending rows
(`make signoff THREADS=10 OWN_JOBS=3`, without --release or --record), from
14:55 to 15:22 UTC::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      3 of 3 items passed
   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: lock, frozen, antenna, levels

   SS core_clk: 7686 clock pins, insertion 271.5 to 342.7 ps, skew 71.2 ps
   FF core_clk: 7686 clock pins, insertion 180.9 to 237.8 ps, skew 56.9 ps
   PASS SLVT share                       (1,821 of 63,026 cells, 2.89%)
   SCAN PASS 7778 flops on 8 chains

Every own check passed. This layout is not a clean run at one commit: its
routed database is signoff-6's, and the ECO stage ran on a copy of that build
folder. It is what a clean run at commit 60b6932 gives if the flow repeats
signoff-6's layout up to routing, which the release run below did as far as
it went.

.. list-table:: signoff-6 against the signoff-7 layout (sign-off's figures)
   :header-rows: 1

   * - Figure
     - signoff-6
     - signoff-7 layout
   * - Setup, func at SS and FF (ps)
     - +9.9, +211.7
     - +9.9, +211.0
   * - Hold, func at SS and FF (ps)
     - +25.10, +2.16
     - +25.25, +2.16
   * - Worst signal slew at SS (ps)
     - 333.5
     - under 320
   * - Port skew at SS (ps)
     - 45.1
     - 41.3
   * - Clock skew (ps)
     - 74.6
     - 70.8
   * - SLVT share
     - 1,830 cells, 2.90%
     - 1,821 cells, 2.89%
   * - Power at the workload (mW)
     - 56.59
     - 56.59
   * - Static IR drop (%)
     - 1.63
     - 1.63

Placed cells, area, wire length and vias are unchanged, since the swaps keep
every footprint and wire.

The release run
---------------

The release run was started at d8ec900 (`make signoff
SIGNOFF_FLAGS="--release --record" THREADS=12`, a fresh clone, empty build
folder and HOME) at 13:51 UTC, before the sign-off of the preparatory layout
had ended. It repeated that layout stage by stage: placement HPWL 270,914.5
um, 6 leaf buffers, setup -125.6 ps before repair, 2,896 hold buffers, +3.0
and +7.6 ps after the tree, -45.4 and -1.6 ps at global route.
Detailed routing's first pass ended with 22,959 markers, as in signoff-6,
after equal counts at every tenth of the pass. The run was then stopped in
detailed routing, since its layout would be signoff-6's, whose sign-off had
failed by then, and it could not have ended within this session. The flow
gave the same figures at every stage that both runs reached, which is what
the signoff-7 views rest on: a clean run at their commit must repeat
signoff-6's routed database before its ECO stage makes the same 11 swaps.

Before and after
----------------

.. list-table:: signoff-4, signoff-5 and signoff-6 (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
     - signoff-6
   * - Setup, func at SS (ps)
     - +8.8
     - +7.1
     - +9.9
   * - Setup, func at FF (ps)
     - +211.6
     - +204.4
     - +211.7
   * - Hold, func at SS (ps)
     - +13.22
     - +2.98
     - +25.10
   * - Hold, func at FF (ps)
     - +0.13
     - +4.92
     - +2.16
   * - Setup, shift at SS (ps)
     - +718.1
     - +718.8
     - +719.6
   * - Setup, shift at FF (ps)
     - +801.3
     - +801.5
     - +801.9
   * - Hold, shift at SS and FF (ps)
     - +13.22, +0.13
     - +2.98, +4.92
     - +25.10, +2.16
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Placed cells
     - 65,695
     - 63,015
     - 63,026
   * - Cell area (um2)
     - 8,925.2
     - 8,737.3
     - 8,730.8
   * - Utilization (%)
     - 54.6
     - 53.9
     - 53.9
   * - Wire length (um)
     - 364,643
     - 380,317
     - 379,274
   * - Vias
     - 676,310
     - 679,020
     - 677,867
   * - Power at the workload (mW)
     - 56.53
     - 56.62
     - 56.59
   * - Static IR drop (%)
     - 1.54
     - 1.63
     - 1.63
   * - Clock latency, mean at SS (ps)
     - 312.2
     - 308.4
     - 308.2
   * - Clock skew (ps)
     - 63.8
     - 79.5
     - 74.6
   * - Port skew at SS (ps)
     - 35.5
     - 41.2
     - 45.1 (fails)
   * - Clock-pin slew at TT (ps)
     - 49.4
     - 36.0
     - 32.6
   * - Clock insertion and skew at SS, own check (ps)
     - 281.0 to 344.8, 63.8
     - 270.5 to 350.2, 79.7
     - 267.5 to 342.7, 75.2
   * - Clock insertion and skew at FF, own check (ps)
     - 183.0 to 234.7, 51.7
     - not read
     - 179.4 to 237.8, 58.4
   * - SLVT share
     - 2.51%
     - 3.09%
     - 2.90%
   * - Hold buffers, scan inputs
     - 4,101
     - 284
     - 285
   * - Hold buffers, functional D inputs
     - 552
     - 1,036
     - 1,074
   * - Hold buffers, memory inputs
     - 875
     - 1,537
     - 1,539
   * - Hold buffers, output ports
     - 0
     - 0
     - 0
   * - Hold buffers in all (tree stage, global route)
     - 5,528 (5,522, 6)
     - 2,857 (2,807, 50)
     - 2,898 (2,896, 2)
   * - Scan wire, routed (um)
     - 38,102
     - 50,724
     - 50,037
   * - Signal slew over the Liberty limit
     - none
     - none
     - 28 pins at SS, 5 at FF (fails)

The single leaf split moved the fusion branch's latest register from 350.2 to
342.7 ps and took the skew from 79.5 to 74.6 ps. Hold at SS rose from +2.98 to
+25.10 ps, since scan_in[1] into weight_pair[27] no longer meets a capture
clock behind three extra buffers. The worst hold at FF is now a fusion path,
rounded[20] into even_sample[18], at +2.2 ps. The worst setup and hold paths
and the accumulator-loop paths of signoff-6 are in runs/signoff-6_timing.txt
and runs/signoff-6_accumulator.txt (make run_excerpts).

Shift-mode hold in the flow and in sign-off
-------------------------------------------

signoff-5's record left open why sign-off read the same hold in shift mode
as in func mode (+3.0 ps at SS) while the flow read +28.2 ps. The input
budgets count from the mean clock arrival, which `at_mean_arrival` turns into
a reference register. The flow's sessions load SS and FF together, and there
it picked u_fused0/rdata[33] (326.4 ps at SS), where sign-off, one corner at
a time, picked registers about 24 ps earlier at SS. So the flow times scan_in
and the other inputs against a later reference and reads their hold about
25 ps better at SS and 5 ps better at FF than sign-off. No change was made,
since it would move the layout. It is listed among the README's open items.

What was not run
----------------

The release run at a commit with the signoff-7 views, the lock check in a
whole run, and the ECO stage's routing on a database that needs new cells.
The ECO stage does not read slew or port-register skew again after its swaps,
so sign-off's electrical and clocks checks are the only readings of the
result.
