Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below comes with a concrete failing case. A second reading of the plan against the requirements
added the cases S1 to S5. The table keeps the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs, and every one of them
passed in the sign-off of signoff-6, signoff-7 and signoff-8 (release 1.0),
on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The shared exponent comes from the largest FP32 exponent, so the largest
       entry maps into [2^14, 2^15). An entry whose top 15 significand bits are
       ones and whose round bit is set rounds to 32,768 and reads as -32,768,
       flipping the sign of a diagonal weight about once in 2^15 components.
     - serious
     - The exponent is fixed after rounding. If any part rounds to magnitude
       2^15, the exponent rises by one and every part is rounded again
       (specification, "Block floating point").
     - test=numeric, a directed subband whose largest inverse part rounds up
       across 2^15, checked bit for bit against the model
   * - R2
     - A change of USERS from 8 to 4 taken at a slot boundary while four
       subbands are in flight makes the oldest one send 64 beats from rows of
       an 8x8 inverse, solves two as 4x4 and turns the newest into a framing
       error. A second ring write during a pending transfer could be captured
       torn.
     - serious
     - Each change crosses by a four-phase handshake into a core shadow, and
       the ring holds later writes until it is acknowledged. The shadow is
       copied into a four-entry descriptor queue at the first sounding header
       beat, and every stage reads its own subband's descriptor.
     - test=config, with USERS and SCALE written back to back in mid-traffic
   * - R3
     - With a toggle handshake, a core-only reset after an even number of
       writes returns the shadow to its defaults with nothing to reload it,
       and a ring-only reset after an odd number loads the ring's defaults
       into the core mid-traffic.
     - serious
     - Four-phase handshake that idles on either reset, a reload request from
       the core as its reset ends, and a ring reset that sends its defaults.
     - test=core_reset (after odd and even numbers of writes) and
       test=ring_reset, each with an access in the first cycle after the
       reset ends
   * - R4
     - srs_last of subband 5 comes one beat early. Sounding drops subband 5
       but Type II keeps it, so sounding 6 is fused with Type II 5 from then
       on. A core reset with the streams at different subbands does the same.
     - serious
     - The ingests run in lock step by subband. A framing error on either
       stream discards that subband on both. After a core reset both streams
       start again at a subband boundary.
     - test=framing (srs_last 7 beats early, 2 and 512 beats late, csi_last 5
       beats early, 3 and 512 beats late) and test=core_reset
   * - R5
     - User 7's channel is zero and sigma2 = 1e-40 is flushed, so D[7] = 0 and
       its reciprocal is infinite, and 0 x inf puts NaN into every entry of
       the inverse. A NaN or infinite sigma2 poisons D[0] alike, uncounted.
     - serious
     - A pivot that is not a positive normal number gives Dinv = 0 and sets
       the subband's pivot flag, which is counted. A sigma2 that is NaN,
       infinite or negative is counted at ingest and replaced by +0.
     - test=numeric (silent user with sigma2 zero, subnormal, negative, NaN
       and infinite), with the error counters read over the ring
   * - R6
     - Both columns of an antenna pair complete on one edge, but the
       single-port fused buffer takes them on two edges while new elements
       land in the staging register. With one user a pair completes every
       cycle and needs two writes a cycle.
     - moderate
     - Fusion spends max(n, 2) cycles on each antenna pair.
     - test=users (n = 1, 2, 3, 4, 5, 7 and 8) and test=workload, checked
       against the model
   * - R7
     - With prec_ready low for 5,000 cycles the output FIFO's gate is closed,
       so a core reset never reaches its pointers, and prec_valid offers a
       beat of an aborted subband after the reset.
     - moderate
     - The clock-gate wrapper ORs its domain's synchronized reset into the
       enable.
     - test=core_reset with prec_ready held low for 5,000 cycles before the
       reset, and the four-state reset simulation (``make reset_xcheck``,
       passed in the make of signoff-6, signoff-7 and signoff-8)
   * - R8
     - The units add up to 40,500 cells at LANES = 3, which by the plan's own
       rule would pick LANES = 4, because hold buffers on the 968 SRAM inputs,
       the clock tree and repair buffers were left out.
     - moderate
     - The plan carries a placed overhead of 6,000 to 9,000 cells, and LANES
       is chosen on the placed count.
     - runs place-2 (LANES = 3) and place-3 (LANES = 2), with the syntheses
       at both lane counts, in the run records "First placement" and "Lane
       count and the fusion input register"
   * - S1
     - Eight users, user 7 silent and sigma2 = 2^-14. Its pivot is sigma2, a
       positive normal number, so no rule applies and its inverse entry is
       2^14 against about 0.125 for the others. The shared exponent must hold
       2^14, every other coefficient rounds to zero, and all 512 weights leave
       as zero.
     - serious
     - A user whose Gram diagonal is zero before sigma2 is added is silent,
       and its Dinv is forced to 0 without an error flag, so it cannot set the
       exponent (specification, "Inversion", step 1 and 2a).
     - test=numeric, a silent user with positive sigma2 among live users
   * - S2
     - After a core reset the first header beat can be taken before the ring
       has reloaded the configuration, so the subband is framed and scaled
       with the defaults.
     - serious
     - srs_ready and csi_ready stay low after a core reset until the reload
       has completed (interface, "Core reset").
     - test=core_reset, with a non-default configuration and valid high in
       the first cycle after the reset
   * - S3
     - A discarded subband disappears from the output, so every later subband
       is applied one subband off, and a scoreboard that also drops it passes.
     - serious
     - Each discarded subband leaves as 16n beats of zero weights with
       exponent -32 and a correct prec_last (interface, "Errors").
     - test=framing, which expects the zero subbands in order
   * - S4
     - A core reset while sounding is at beat 100 of subband m and Type II
       waits with the first beat of m+1 pairs the two streams one subband
       apart from then on, with no error counted.
     - moderate
     - The core cannot know where a source stands, so the integration must
       reset both sources and the output consumer with core_rst_n and restart
       both at the first beat of one subband (interface, "Core reset").
     - test=core_reset, whose sources restart at a subband boundary, and the
       integration notes, "Resets"
   * - S5
     - One user with sigma2 = 2^40 needs exponent -39, and sigma2 = 0 with two
       one-LSB users needs 34. The range from -39 to 34 does not fit six bits,
       and the plan defines no encoding.
     - moderate
     - The exponent is two's complement in [-32, 31]. Below -32 it is held
       there and the parts are rounded at that scale. Above 31 it is held at
       31, the parts saturate and the range flag is set and counted.
     - test=numeric, one subband at each end of the range

Checked and found to hold
-------------------------

The lane work per slot (3,460, 2,564 and 1,860 cycles at LANES = 2, 3 and 4)
fits the inversion budget. The three u_work regions do not collide, since the
Gram pass of m waits for the inversion of m-2. The accumulators have headroom,
with Gram sums near 2^37 against 40 bits. The macros fit the outline and the
pin counts fit every edge.

ECO 1
-----

The ECO 1 plan (specification, "ECO 1: consistent SUBBANDS read") was given
to a reviewer with no part in it, with only the requirements and the
specification. Its findings, and what was done with each:

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 45

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
   * - E1
     - The fallback (every wire routed again) cannot meet the nets_rerouted
       goal of 840, and it loses release margins measured on the old wires
       (318.2 ps slew against 320 ps, port registers 41.3 ps against 44.45 ps).
     - high
     - The route was first changed to hold every untouched wire as special
       wiring, so that release wires are kept (runs/eco1_routing.rst). That
       route and its rounds did not converge (runs/eco1_layout.rst), and the
       fallback is now the ECO's route. Its plan routes every net, so the
       goal became the edited layout's 63,309 nets with two pins or more,
       set before the run; the incremental route and its goal of 840 are
       listed as open and missed. The release margins on old wires are read
       again by the ECO's sign-off on the new wires.
   * - E2
     - Appended at the end of chain 7, the new flops follow a flop on another
       ring leaf, and the step can fail hold in shift mode at FF.
     - medium
     - The new flops join chain 7 right after a chain flop on their own leaf
       (u_ring/u_node/access_addr[6] on the dry run). eco/eco_join.tcl
       read shift-mode hold at FF as routed at +8.5 ps (layouts eco1-2 and
       signoff-10), and the sign-off command's hold at FF, both modes, at
       +2.15 ps.
   * - E3
     - A cone signature without the names of the registers it reads could
       miss a multiplexer moved to the new register.
     - medium
     - The signature already names the registers, ports and macro pins at its
       leaves; the plan now says so. No equivalence run before placement.
   * - E4
     - Guides on M1 to M3 for every touched net would route the ring clock
       leaf below M4.
     - medium
     - The touched nets get guides from the global router with the release's
       layer ranges, with the constraints read so that clock nets are found
       (1,263 found on the second try).
   * - E5
     - The grown ring clock leaf (12 to 20 sinks) is not checked for slew.
     - low
     - Left to sign-off's clock-pin slew and the own clock-tree check, which
       have not run on the ECO.
   * - E6
     - No bench case fails on release 1.0, and a core reset between the two
       reads is not specified.
     - medium
     - test=subbands carries the count from 0x00FF to 0x0100 across a
       snapshot and fails on release 1.0 (SUBBANDS_HI after the next
       subband: 01ff, expected 00ff). The interface gives the core-reset case.
   * - E7
     - Software that reads SUBBANDS_HI first gets a stale byte of any age.
     - low
     - The interface document gives the required order and the outcome of a
       SUBBANDS_HI read that comes first.

Revision B
----------

The revision B plan (specification, "Revision B") was reviewed by a reader
with no part in it, who had the requirements and the plan alone. Three
serious faults were found, and the plan was fixed before the first run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The spares were planned as RVT and placed before global placement,
       while the flow reads the L and SL views only until the flavour stage.
       The 194 spare flops would have no Liberty in placement, scan, the tree
       and routing, so their shift steps (up to 388) would never be repaired
       for hold, and sign-off, which reads every flavour in use, would time
       them at FF.
     - serious
     - Every spare is LVT (0.94 uW of leakage at TT, 0.09% of release 1.1's
       figure), so every session that sees them has their views. The flavour
       stage never swaps a spare.
     - The placement stage stops on an unconstrained endpoint, so the first
       placement shows no untimed spare pin. Sign-off's hold at FF in shift
       mode with the spares on the chains: +4.2 ps in signoff-12, +4.4 ps in
       signoff-13 and +6.8 ps in signoff-14.
   * - B2
     - ECO 1 made metal-only needs eight ring_clk flops in the ring area. A
       spare on a core leaf and a core chain would leave a ring flop inside a
       core chain with an unchecked shift step, since func.sdc cuts hold
       between the clocks, and its step from an early leaf to a late one
       fails shift hold at FF with no buffer to mend it. Tied off instead, the
       flops are unclocked and break the shift simulation's count.
     - serious
     - The four ring clusters stand on the ring domain's flops, with their
       flops on ring_clk and on the ring's chain 7. The other spare flops
       hang on ungated core_clk leaves. Both are stitched in tree order.
     - The shift simulation through every chain with the spares in, and the
       dry run of ECO 1's eight holding flops on ring-area spares, which
       reports each spare's leaf and chain. Both passed in signoff-12 to
       signoff-14 (7,980 flops on 8 chains; every spare on a ring_clk leaf
       and chain 7, 24 to 31 um away).
   * - B3
     - ECO 2 gave cells back only until every path through a swapped cell
       kept 20 ps, and layout eco2-1 ended at exactly 20.0 ps. With a 20 ps
       sign-off aim, the step between the flow's timing and sign-off's (about
       1 ps) leaves those paths at 19 ps, and one spare NAND2 adds 25 to 35
       ps at SS before the detour to a cluster about 15 um away.
     - serious
     - The flavour stage's guard band is 21 ps, and 55 ps in the control
       logic (u_ring, u_sequencer, the inversion unit's u_sequencer and
       u_read_queue).
     - The flavour stage's own report of the worst path through a swapped
       cell, by region, against its band, and sign-off's setup goal of +20 ps
       in func at SS: 55.1 and 21.0 ps in the stage in signoff-12, 55.3 and
       21.0 ps in signoff-14, and +21.0 ps at sign-off in signoff-12 to
       signoff-14.

The reader also checked and found to hold: 97 clusters of 13 cells and 194
tie cells take about 190 um2 of rows and move starting utilization from
51.9% to about 52.6%. About 64,500 placed cells stays well under the
ceiling. The five worst setup paths of signoff-8 all launch from the sample
gate's leaf at 321.3 ps and capture at 271.4 ps, so the clock tree fix aims
at the right paths.

ECO 3
-----

The ECO 3 plan was reviewed by a reader with no part in it, who had the
requirements, the plan and the ring's RTL. Four serious faults were found,
and the plan was fixed before the first ECO run. The plan and its scripts
stand at commit a2701b7, and revision C carries the two bits in its RTL
(specification, "Revision C"), so C1 and C2 now hold for the RTL and C3 and
C4 only for ECO 3's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan ORed the new bits into the node's output register with no
       qualifier. That register takes every byte the node forwards, so after
       one framing error a frame for a node further on, arriving with hop
       count 2, leaves as 0x03 and reaches the wrong node. command_addr is
       loaded from every frame, so a gate on the address alone still spoils
       the byte after a STATUS read meant for another node, and clears
       REJECTED before software has read it.
     - serious
     - Bits 1 and 2 are driven, and REJECTED is cleared, only while the node
       carries out a read (access_read) of address 0x02. REJECTED is set only
       by a write (access_write) of address 0x00. The decode of 0x02 is new
       logic.
     - test=status: frames for nodes further on, reads of STATUS among them,
       with both bits set, checked byte for byte at ring_out, and a read of
       STATUS for another node followed by this node's read, which must
       return REJECTED set. Every idle byte of every run is checked too.
       Passed on the RTL and on both netlists of run eco3-2 (bench and
       gatesim), and a fault that undoes each bit fails the bench.
   * - C2
     - The counters clear only at a core reset and saturate, so after one
       framing error STATUS reads 0x03 until the next core reset, and a later
       pivot error changes nothing in it. The plan said that software could
       poll STATUS alone.
     - serious
     - The interface gives bit 1 as a level that stays set from the first
       error after a core reset until the next, says that a clear bit means
       there is nothing to read, and tells software that must see each new
       error to compare the four counters with their last values.
     - test=status: a range error after a pivot error, with bit 1 and both
       counters read; the model's test_status_errors_stay_set. Passed in
       run eco3-2.
   * - C3
     - The four ring-area clusters give 28 gates that can act as two-input
       gates, while the 32-input OR needs 31 and the read qualifier about 7
       more, about 52 in all. So about 24 come from core clusters that the
       plan did not name, each with its own tie nets, and the ring clusters
       stand 24 to 31 um from the ring's registers. The count of nets to
       reroute, and its goal, rested on a spread nobody had measured.
     - serious
     - A dry run on release 2.0's routed layout (eco/eco3_map.tcl) names
       every spare used, with its kind, cluster and distance, before any
       edit. The count of nets to reroute and its goal come from that table.
     - The dry run's table in the specification ("ECO 3", Dry run) and in
       eco/eco3_mapping.txt, and sign-off's nets_rerouted against twice its
       count: 106 nets in the dry run, 107 rerouted by attempt 3 (eco3-2),
       37,302 by ECO 1's fallback (eco3-3).
   * - C4
     - In ECO 1, a detailed route of the unchanged routed database in a
       fresh session stopped with DRT-1231 on a pin that nobody had touched,
       the held-wire rounds stalled at one to three corner-spacing markers,
       and only routing every signal net again passed. The plan asked for an
       incremental route and ruled out that fallback, so it had no method
       known to pass and no rule for a miss.
     - serious
     - The null ECO comes first: release 2.0's database, unchanged, routed in
       a fresh session, which must end with no marker and no net changed. Its
       failure is traced and fixed at its cause. Up to three different
       attempts then route the ECO's nets alone. If all three miss, the miss
       is listed with its best figure, and the release is routed with every
       signal net again and recorded as such.
     - The null ECO's marker count and its list of changed nets
       (make eco3_null): no net changed, and 672 markers, which the router's
       checker reads on release 2.0's own wiring straight after its route
       too, listed in signoff/pending as a fault of the tool. Attempt 3
       ended with no router marker, 107 nets and frozen passed, but failed
       sign-off's corner-spacing checks against held wires. The fallback
       (eco3-3) missed setup by 27.9 ps and slew, with no repair allowed,
       so eco3-2 is the best routed database and its faults are listed.

The reader also checked and found to hold: ring_status[31:0] is the ring's
own copy of the four counters, so no crossing is needed, and it clears in a
ring reset and reloads in the first cycle after it (in revision C, within
two cycles after it). A read of STATUS returns
REJECTED from before its clear, since the output register and the flop take
their values at one edge, and a rejected write and a read cannot meet, since
a frame makes one access. A ring reset reaches the QN-only SDFH through the
gate in front of its D pin, because ring_clk runs through the reset. All
eight ring-area spare flops are free, on ring_clk leaves and on chain 7.
Every new path lies in the ring domain, where the worst setup slack is +5,042.5
ps, and no core_clk path is touched.

Revision C
----------

Revision C's guard on the crossings answers a fault found after release 2.0
by power-up runs, not by a review of a plan. No reader outside the work has
reviewed revision C's change, and that is an open item.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - core_rst_n rises five core cycles after power-up, before ring_clk has
       run three edges, with beats waiting at both inputs. The ring's request
       and marked flag are 1 and its held USERS and SCALE are 3 and 0 from
       power-up, and the core side of the status crossing holds a
       delivered word with LOADED set that it never latched. The core takes
       USERS 3 at 9.3 ns, opens its inputs at 17.3 ns, and the subband leaves
       as zeros with FRAME_ERRORS 1.
     - serious
     - A core_clk synchronizer of ring_rst_n holds the core side of both
       handshakes idle while it reads the pin low, and the interface requires
       ring_rst_n to be low from power-up (specification, "Clocks, resets and
       modes" and "Revision C").
     - test=core_reset (power-up order), tests/unit/power_up from the state
       of the failing case, [[fault]] ring_reset_unseen, and the four-state
       reset check on the same sequence
