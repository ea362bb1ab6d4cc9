Second full pass
================

This pass ran `make signoff` from fresh clones of the repository, with an empty
build folder and 8 threads, and applied what the first full pass had asked of
the flow: scan_in[7] timed on the ring clock, long clock leaves split, the fused
buffers parted by 2.16 um, the outline fixed at RTL freeze, and the cuts'
resistance in the flow's own extraction. Three runs of the sign-off command
came out of it, all on the same placement and clock tree, and the last one,
signoff-4, passed.

Placement and clock tree
------------------------

Synthesis (170 s), the floorplan with the fixed outline (core 204.552 x
136.35 um, 51.9% starting utilization), placement (533 s) and scan stitching
(34 s) gave the same chains as before, seven of 1,095 to 1,097 flops on
core_clk and one of 108 on ring_clk. Setup after placement was -41.1 ps with
ideal clocks.

The clock tree stage (339 s) split two leaf nets of fusion's sample clock with
four BUFx12, from 52.2 and 47.1 ps at SS to 35.0 ps at worst, then repaired
setup and hold::

   Clock tree: flops clocked from 324.1 to 408.8 ps, median 369.5 ps
   Clock leaves: 4 buffers added, worst register clock slew 35.0 ps at SS
   [INFO RSZ-0032] Inserted 5522 hold buffers.
   worst slack max 6.40
   worst slack min 5.96

The stage gave the same figures on a second clone run by hand, so the flow
repeats at a fixed thread count.

route-2: one session
--------------------

Global routing left no overflow (465,948 um). Repair on its parasitics took
setup from -55.3 to +5.0 ps and hold from +1.9 to +5.0 ps. Detailed routing in
the same session took 88 minutes and 26 GB and ended with no marker.

The ECO stage then read the routed database with its cuts' resistance::

   ECO skew: core_clk 280.8 to 344.6 ps at SS, skew 63.7 ps
   ECO as routed: worst setup -5.5 ps, worst hold -1.2 ps, setup TNS -5.5 ps

Its first version repaired both with one pin swap and one hold buffer, and
routed them with OpenROAD's incremental detailed route. That route took up
the whole block again over its wires and stood at 1.2 million markers after
ten minutes, and was stopped. Hold at -1.2 ps also turned out to be an artefact
of reading the constraints before the parasitics: read after them, as
sign-off reads them, the same path (srs_data[19] into the sounding ingest) has
+0.6 ps. The stage now only swaps cells between LVT and SLVT, which share their
footprint and pin shapes. One swap (an OA221x2 in the third product of fusion)
took setup to +4.1 ps.

signoff-2: a swap that dropped wires
------------------------------------

The whole command on this database failed seven checks::

   SIGNOFF FAIL mmse_precoder (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, slack, clocks, electrical

Setup was +4.7 ps and hold +0.2 ps, both within limits; slack and clocks
failed only because their pending rows from the first pass no longer matched
anything. The clock-pin slew that the first pass missed passes, and so does the
M4 marker at the fused buffers' seam. The rest came from two faults:

- The swap ran with the global router's incremental mode open, and the router
  dropped the wires of the swapped cell's six nets. LVS, parasitics and
  routing found them open.
- The ECO wrote its session's database, and every one of the 65,821 routed
  nets came out with a different wire from the one detailed routing had
  written. That gave the routing check 31,504 router markers (23,200 of them
  M2 minimum area), and DRC 17,055 V1 enclosures and 1,648 M2 and M3 corner
  spacings that a stock block does not have, and 12 shapes that the GDS lost.
- Separately, electrical found 168 pins over Liberty's 320 ps of slew at SS,
  all loads of one net in u_fused0: a BUFx5 from placement that drives 86 pins
  of the read enable, at 384 ps.

The project's own checks passed on this database: insertion 280.8 to 344.6 ps
and skew 63.7 ps at SS, 182.3 to 234.6 ps and 52.3 ps at FF; SLVT 1,787 of
65,658 cells (2.72%); the scan flush on all eight chains; accumulator loops
+257.6 and +240.2 ps at SS; the floorplan check (51.9% at the start) and the
four-state reset check.

signoff-3: the ECO corrected
----------------------------

The ECO stage now only finds its swaps in the session, makes them on a copy of
the routed database that is read apart from it, and fails if any net is left
without wires. On the same routed database it made the same swap, setup
+4.1 ps, and every net kept the wire that detailed routing wrote. Fill, GDS
and the whole command followed, on 6 threads and with --record::

   FAIL  electrical   7 of 13 items passed, 449 s
           fail slew/func/SS: 168 pins over; worst u_fused0/_1102_/B 0.384 ns (at most 0.32), u_fused0/_1133_/B 0.3839 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 452 s
           fail pending/hold/*: nothing fails under the pending row mmse_precoder:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 712 s
           fail pending/slew/*: nothing fails under the pending row mmse_precoder:clocks:slew/*: remove the row
   FAIL  routing      6 of 7 items passed, 866 s
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row mmse_precoder:routing:rules/Metal_Spacing/M4: remove the row
   PASS  drc          3 of 3 items passed, 1206 s
   SIGNOFF FAIL mmse_precoder (not signed off): 24 passed; failed: routing, slack, clocks, electrical

LVS, parasitics, DRC and the router's own markers now pass, so the routing
done in one session with global routing was clean, and the faults of
signoff-2 were the ECO's. Three of the four failing checks fail only on the
first pass's pending rows, which no longer match anything. The one real miss
is the slew on u_fused0's read enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
   * - Setup, func at SS
     - +4.1 ps
   * - Hold, func at FF
     - +0.2 ps
   * - Setup and hold, shift
     - +718.6 ps, +0.2 ps
   * - Clock latency, skew, port skew
     - 311.6 ps, 63.7 ps, 35.2 ps
   * - Clock-pin slew at TT
     - 37.8 ps (limit 60)
   * - Placed cells, cell area, utilization
     - 65,658, 8,914 um2, 54.6%
   * - Wire length, vias, router markers
     - 364,578 um, 676,538, 0
   * - Power, IR drop
     - 56.5 mW, 1.54%
   * - Slew over Liberty's limit
     - 168 pins at SS, 384 ps worst (limit 320)

Fixes for the next run
----------------------

repair_design at global route now keeps a fifth of the slew and capacitance
limits in hand, and detailed routing runs in a session of its own from the
global-route database, as it did on the first pass. The second change was made
while signoff-2's DRC faults were still put down to routing in one session;
signoff-3 showed that they were not, and the split stays because a stop during
detailed routing then resumes without global routing again. The pending rows
of the first pass were removed.

signoff-4: signed off
---------------------

A second fresh clone ran `make signoff` at 852ab5f through the clock tree,
with the same figures as the first. Its make was stopped in global routing
when the faults of signoff-2 were found, and the same clone, pulled to
cd69608 and then 4a2ae4b, ran global routing with the new margins, detailed
routing in its own session, the corrected ECO stage, fill, GDS and the whole
command with --record, on 8 threads. No stage before global routing changed
between those commits.

Repair at global route inserted 46 buffers on 37 nets (9 on 8 before), and
left setup at +5.1 ps and hold at +5.0 ps on its parasitics. Detailed routing
took 91 minutes and 25 GB and ended with no marker. The ECO stage found setup
at -0.5 ps and made one swap, which took it to +8.8 ps; it read hold at
-0.9 ps at FF on srs_data[19] into the sounding ingest, which it leaves alone,
and skew at 63.8 ps::

   PASS  electrical   13 of 13 items passed, 413 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  routing      6 of 6 items passed, 754 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 967 s
   SIGNOFF PASS mmse_precoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read hold at +0.13 ps at FF, where the flow's own extraction had
-0.9 ps; that path has no margin left, and the flow's hold reading is about
1 ps pessimistic there. The run's --record is runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
   * - Setup, func at SS
     - +8.8 ps
   * - Hold, func at FF (TT)
     - +0.13 ps (+8.2 ps)
   * - Setup and hold, shift
     - +718.1 ps, +0.13 ps
   * - Clock latency, skew, port skew
     - 312.2 ps, 63.8 ps, 35.5 ps
   * - Clock-pin slew at TT
     - 49.4 ps (limit 60)
   * - Synthesized, placed cells
     - 59,530, 65,695
   * - Cell area, utilization
     - 8,925 um2, 54.6%
   * - Wire length, vias, router markers
     - 364,643 um, 676,310, 0
   * - Power, IR drop
     - 56.5 mW, 1.54%
   * - Coverage, mutants
     - 99.9% of lines, 99.7% of branches; 29 of 30 and 18 of 20

The project's own checks, run by the same make::

   SS core_clk: 7686 clock pins, insertion 281.0 to 344.8 ps, skew 63.8 ps
   FF core_clk: 7686 clock pins, insertion 183.0 to 234.7 ps, skew 51.7 ps
   SLVT 1650 of 65695 cells, 2.51%
   SCAN PASS 7778 flops on 8 chains
   PASS accumulator loops at SS
   PASS accumulator loops at FF
   XCHECK PASS

The floorplan check passed (51.9% at the start), and the accumulator loops
had setup +257.9 and +239.6 ps at SS with 13 LVT cells and no SLVT, and hold
+49.9 and +49.4 ps at FF. The make ended with exit 0.

Hand-off views
--------------

`make views` wrote the abstract LEF and a Liberty model for SS and for FF, each
corner in a session of its own, from signoff-4's layout (and once before from
signoff-3's). The clock-to-output of prec_valid reads 620 ps at SS and 398 ps
at FF, so the fast view did not take the slow corner's delays. The views are
build products and are not committed.
