ECO 3 layout: runs eco3-1 to eco3-3
===================================

**The best layout, eco3-2, is not signed off.** It fails sign-off's routing
check and DRC on spacing faults between new and held wires, and release 2.1
is not made.

ECO 3 adds STATUS bits 1 (ERRORS) and 2 (REJECTED) to release 2.0's routed
layout with 45 spare gates and one ring-clocked spare flop (specification,
"ECO 3"). All runs below are on one rebuild of release 2.0 at 12 threads
(``make finish THREADS=12`` at d3bfa1a's flow), whose views equal the
committed release 2.0 views byte for byte, and whose base sign-off at head
(signoff-16, ``signoff run signoff/mmse_precoder.toml``) ended::

   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

with the figures of signoff-14 to the last digit (setup +21.0 ps, hold +6.78
ps, power 56.278 mW).

Release 2.1 is not yet built: the clean release run at one commit was not
made in this session, so ``make handoff`` for the two configurations and
runs/release_2_1.rst wait for it.

Null ECO
--------

The unchanged release 2.0 database in a fresh session, with the guides of
every routed net removed (the session's fix, see below), so that no net is
left to route and the router's checker reads the whole layout::

   ECO 3 detailed route: 124 s
   ECO 3 route 6_0_null: 672 markers, 0 nets without wires
   0 nets changed of 63743, 0 not listed

(eco/def_nets_diff.py against release 2.0's DEF; 138 s and 41.2 GB for the
session.) The 672 markers are 447 end-of-line keep-out, 107 metal spacing, 55
corner spacing, 49 end-of-line spacing and 14 minimum width, on M2 to M5.
The same session on 5_route.odb, straight after the detailed route that
ended with no violation, reads the same 672 at the same places
(eco/drc_markers_diff.py: 0 listed). 535 of the 603 single-net markers lie
inside a wire segment that the DEF holds, mostly jogs of 30 to 59 nm between
two vias::

   violation type: Metal Spacing
        srcs: net:u_lanes/u_fusion/_1005_
        bbox = (7.9920, 87.4490) - (7.9920, 87.4510) on Layer M3

for the segment ``NEW M3 ( 8001 87435 ) ( * 87468 )`` of that net, between a
VIA23 and a VIA34. Sign-off's DRC of the GDS passes, so these come from the
router's reading of its stored wiring, and signoff/pending lists the null
ECO's markers as a fault of the tool.

The plain session, with the guides left in the database, on 5_route.odb:
track assignment of every guide (``Done with 278520 vertical wires ... and
196825 horizontal wires``, the counts of the release's own route), then the
first pass over every tile, with 384, 738 and 943 violations at 30%, 60% and
80% of it; stopped after 15 minutes. That is the walk of every tile that
ECO 1 met. DRT-1231 did not occur in any session of this ECO.

Routing attempts
----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations by pass
     - Result
   * - 1: guides kept on the touched nets only
     - 2,107 after the first pass (11 min): 288 metal spacing on M1, 619 on
       M2, 339 shorts on M3
     - stopped
   * - 2: untouched nets held as special shapes
     - 585, 19, 14, 12, 12, 11, 11, 11 (about 3 min a pass)
     - stopped at 11 markers at three places
   * - 3, first mapping: access points in their own session, rounds in
       sessions of their own
     - 585, 14, 14, 12, then a repair round of 8 nets: 9, 1, 0
     - 0 markers, 110 nets changed; sign-off (eco3-1) stopped after it read
       slew of 327.8 ps at SS on a spare input and DRC faults
   * - 3, mapping from the sources
     - 256, 7, 4, 1 (157 s), then a repair round of 2 nets: 9, 0 (51 s)
     - 0 markers, 107 nets changed; sign-off eco3-2 below

Three earlier runs of attempt 3 stopped on faults of its scripts: DRT-0300
at the write-back, when the access points were found while the held nets
were special; a router that kept the design which pin_access had loaded in
the same session and so never saw the held nets (1,664 violations at 80% of
its first pass); and a marker parser that lost the backslashes of escaped net
names, so that a round released one of three named neighbours and stalled at
22 violations.

Sign-off of attempt 3 (eco3-2)
------------------------------

``make eco3_signoff SIGNOFF_FLAGS=--record THREADS=12``::

   FAIL  drc          3 of 5 items passed, 636 s
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (115.12, 79.01)
         fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (115.16, 54.75), (120.41, 30.99), (115.05, 84.27) and 3 more
   FAIL  routing      5 of 9 items passed, 780 s
         fail rules/Corner_Spacing/M2: 6 ... eco3_a1_4 and net3721 at 128.730 78.507 um ...
         fail rules/Corner_Spacing/M3: 12 ... eco3_a3_0 and u_lanes/u_fusion/_0491_ at 115.047 84.270 um ...
         fail rules/Corner_Spacing/M4: 1 ... eco3_clear_n and u_lanes/u_fusion/g_part[0].u_product/_2040_ ...
         fail rules/Lef58EolKeepOut/M4: 3 ... net3686 and ring_rst at 121.064 83.328 um ...
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 116 s
   SIGNOFF FAIL mmse_precoder_eco3 (not signed off): 29 passed; failed: routing, drc; not applicable: antenna, levels, record

Every own check passed (mapping table, SLVT share, four-state reset, LEF
pins against release 2.0's, clock tree and accumulator loops at SS and FF,
shift simulation of 7,980 flops on 8 chains). Equivalence proved 7,855
registers with spare_96_flop_0 as the REJECTED register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-16)
     - eco3-2
   * - Setup in func at SS
     - +21.0 ps
     - +20.5 ps (goal +15)
   * - Hold
     - +6.78 ps
     - +6.71 ps
   * - Wire length
     - 386,149 um
     - 387,070 um
   * - Power, leakage (workload, TT)
     - 56.278, 0.9926 mW
     - 56.280, 0.9926 mW
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 107 (goal 212)
   * - Clock skew, port skew, clock-pin slew (sign-off's figures)
     - 46.6 ps, 24.4 ps, 41.3 ps
     - 46.8 ps, 24.6 ps, 41.7 ps
   * - Static IR drop on VDD
     - 2.21%
     - 2.21%
   * - Liberty arcs moved by more than 10 ps against release 2.0
     -
     - none of 922 at SS or FF (largest +1.1 ps)

Every fault lies between a new wire and a held one: the router checks no
corner spacing against special wiring. The three attempts therefore miss,
and ECO 1's fallback was tried next (eco3-3).

Fallback (eco3-3)
-----------------

The edited layout from the access session, every cell locked and the fill
in place, with every signal and clock wire destroyed: pin access, global
route (124 s) and detailed route with the release's settings (2,975 s, 29.2
GB at 12 threads, beside a local CI run), with 23,264, 3,754, 2,914, 119, 2,
1, 1 and 0 violations by pass. 39,015 nets of 63,788 changed against release
2.0's DEF. No repair may run there, since it would add cells, and the
layout's timing moved with its wires. Sign-off (``make eco3_signoff
SIGNOFF_FLAGS=--record``)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst u_lanes/u_fusion/_3412_/A 0.3287 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.027921 ns (at least 0), u_lanes/u_fusion/csi_sample[18]$_DFF_P_/QN to u_lanes/u_fusion/partial_carry[42]$_DFF_P_/D; 31 of 16782 endpoints miss
   FAIL  goals        10 of 12 items passed
         fail setup_slack_ns: -0.027921 (at least 0.015)
         fail nets_rerouted: 37302 (at most 212)
   SIGNOFF FAIL mmse_precoder_eco3 (not signed off): 28 passed; failed: slack, electrical, goals

Routing and DRC passed there, and the own clock-tree check failed on an
insertion delay of 353.3 ps on core_clk against 350 ps. eco3-2 is therefore
the best routed database: make eco3_route builds it, make eco3_route_full
keeps the fallback, and views/eco3 and the record rows of runs/signoff.csv
are eco3-2's (the record run of eco3-3 was not kept).

Picture
-------

runs/eco3_region.png (``make eco3_picture``) shows the region of the change
on eco3-2's final layout: the used spares filled in pink, the free spares of
the same clusters outlined, the existing cells on the change (the drivers of
its inputs and the flops that take its outputs) in purple, the new nets as
routed in dark slate and the existing nets that gained or lost a pin in grey.
