Release candidate: run signoff-7
================================

Run signoff-7 is the clean run of commit 2b63a92, the release candidate. It
built every stage in one invocation from an empty build folder, and every own
check passed. The sign-off command in that invocation refused the flags it
was given, so its verdict at the release bars came from a second invocation in
the same build folder, in which nothing was rebuilt: **SIGNOFF PASS** with 31
checks. Release 1.0 was therefore not declared on this run. It was declared
on run signoff-8, the clean run of commit 31d4e23, which repeated this layout
and gave SIGNOFF PASS in one invocation (runs/release_1_0.rst). runs/release_pass.rst tells how this layout came about, and
runs/closure_pass.rst how scan order and hold repair were fixed.

The clean invocation
--------------------

A fresh clone of commit 2b63a92, made beside the project's own checkout so
that the sign-off command finds the locked limits, ran::

   make signoff SIGNOFF_FLAGS="--release --record" THREADS=12

with an empty build folder and an empty HOME, from 16:24 to 19:59 UTC on
2026-12-21 (12,887 s). The commit carries the views of the signoff-7 layout
in views/, RUN_NAME signoff-7 in the Makefile, and an empty signoff/pending.

.. list-table:: Stage times and peak memory of signoff-7, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis
     - 319 s
     - 0.4 GB
   * - Floorplan
     - 18 s
     - 0.5 GB
   * - Placement
     - 765 s
     - 1.5 GB
   * - Scan stitching
     - 57 s
     - 0.9 GB
   * - Clock tree, scan order and repair
     - 510 s
     - 1.6 GB
   * - Global route and repair
     - 882 s
     - 2.5 GB
   * - Detailed route
     - 8,968 s
     - 26.3 GB
   * - ECO (11 flavour swaps, no routing)
     - 744 s
     - 2.8 GB
   * - Fill, GDS, SPEF
     - 105 s
     - 1.2 GB
   * - Hand-off views, one corner a session
     - 213 s (by the files' times)
     - not measured

The times are /usr/bin/time's, from build/pnr/logs/times.txt. The machine
was shared with nothing else until the views were written. Detailed routing
took 25 minutes longer than signoff-6's with the same thread count and the
same result.

The flow repeated signoff-6 up to routing, figure for figure: placement HPWL
270,914.5 um; the clock tree stage split three leaves of fusion's sample clock
once each (6 buffers), read setup at -125.6 ps before repair (TNS -9,404 ps),
and left +3.03 ps and +7.63 ps with 2,896 hold buffers; global route read
-45.42 and -1.56 ps and left +15.41 and +5.79 ps with 2 more hold buffers;
detailed routing took five iterations (22,959, 3,910, 2,960, 127 and 0
markers) to 379,274 um and 677,867 vias. The ECO stage then read the
extracted wires::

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

So the flow's own routed reading has no negative setup or hold slack in
either mode at SS or FF. The stage made the same 11 swaps as on the copy of
signoff-6's routed database (runs/release_pass.rst), and the views it led to
equal the committed ones byte for byte.

The own checks, four at a time beside the sign-off command, all passed::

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

The sign-off command stopped at once with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with runs/signoff.csv, so the command takes
--record only in a run of its own. The make therefore failed. The Makefile
now has `make record`, which writes the record in a sign-off run of its own
on a built layout.

The release verdict
-------------------

In the same build folder, with no file changed, the second invocation::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 OWN_JOBS=3

rebuilt nothing (every stage's inputs had the same content) and ran the
sign-off command at the release bars beside the own checks again, from 20:13
to 20:47 UTC. The lock check judged the locked limits, and the die-area goal
is among the goals. The command's lines (times left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

The own checks passed again with the same lines as above, and make ended
with 0. Every figure in sign-off's report equals the one that the sign-off of
the copy of signoff-6's database gave (runs/release_pass.rst), except the
RTL simulation's time.

A separate sign-off run with --record (`signoff run --record -j 6`, from
20:13 to 20:53 UTC) on a copy of the same build folder, in a second clone of
the same commit, renewed runs/signoff.csv, which replaces signoff-5's record.
It ended with::

   SIGNOFF PASS mmse_precoder: 30 passed; not applicable: frozen, antenna, levels, record

The new record differs from signoff-5's in setup slack (+9.9 against +7.1
ps), hold slack (+2.16 against +2.98 ps), cell area, power and wire length,
all within the 2% that the record check allows, which is why the release run
passed that check against the old record.

Flow and sign-off on the worst paths
------------------------------------

.. list-table:: The flow's routed reading (ECO stage, after its swaps) against sign-off's, signoff-7 (ps)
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

Before and after
----------------

.. list-table:: signoff-4, signoff-6 and signoff-7 (sign-off's figures unless named)
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-6
     - signoff-7
   * - Setup, func at SS and FF (ps)
     - +8.8, +211.6
     - +9.9, +211.7
     - +9.9, +211.0
   * - Hold, func at SS and FF (ps)
     - +13.22, +0.13
     - +25.10, +2.16
     - +25.25, +2.16
   * - Setup, shift at SS and FF (ps)
     - +718.1, +801.3
     - +719.6, +801.9
     - +719.6, +801.9
   * - Hold, shift at SS and FF (ps)
     - +13.22, +0.13
     - +25.10, +2.16
     - +25.25, +2.16
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Placed cells
     - 65,695
     - 63,026
     - 63,026
   * - Cell area (um2)
     - 8,925.2
     - 8,730.8
     - 8,730.8
   * - Wire length (um), vias
     - 364,643, 676,310
     - 379,274, 677,867
     - 379,274, 677,867
   * - Power at the workload (mW)
     - 56.53
     - 56.59
     - 56.59
   * - Static IR drop (%)
     - 1.54
     - 1.63
     - 1.63
   * - Clock insertion and skew at SS, own check (ps)
     - 281.0 to 344.8, 63.8
     - 267.5 to 342.7, 75.2
     - 271.5 to 342.7, 71.2
   * - Clock insertion and skew at FF, own check (ps)
     - 183.0 to 234.7, 51.7
     - 179.4 to 237.8, 58.4
     - 180.9 to 237.8, 56.9
   * - Clock skew, sign-off (ps)
     - 63.8
     - 74.6
     - 70.8
   * - Port skew at SS (ps)
     - 35.5
     - 45.1 (fails)
     - 41.3
   * - Worst signal slew at SS (ps)
     - under 320
     - 333.5 (fails)
     - under 320 (318.2 at u_fused0/_1499_/A1)
   * - SLVT share
     - 2.51%
     - 2.90%
     - 2.89%
   * - Hold buffers: scan inputs, D inputs, memory inputs, output ports
     - 4,101, 552, 875, 0
     - 285, 1,074, 1,539, 0
     - 285, 1,074, 1,539, 0
   * - Hold buffers in all (tree stage, global route)
     - 5,528 (5,522, 6)
     - 2,898 (2,896, 2)
     - 2,898 (2,896, 2)

The worst five setup paths of each path group at SS and the worst hold paths
at FF are in runs/signoff-7_timing.txt, and the accumulator-loop paths of the
worst lane at SS and FF in runs/signoff-7_accumulator.txt, both written by
`make run_excerpts` from this run's reports.

What was still to run
---------------------

- Release 1.0: a clean `make signoff SIGNOFF_FLAGS=--release` in one
  invocation, at a commit that carries the renewed record, from an empty
  build folder. This was run as signoff-8 at commit 31d4e23, and it passed
  (runs/release_1_0.rst).
- The ECO stage's routing of new cells: this layout needed none, and that
  routing from a fresh session has not been run to its end on this block
  (runs/closure_pass.rst).
- Antenna rules: the kit has none, and the sign-off command reports the
  antenna check as not applicable.
