Release 1.1: run signoff-10
===========================

Release 1.1 is commit cfa7f35. It carries ECO 1: SUBBANDS reads as one 16-bit
value. Its clean run, signoff-10, was one invocation of ``make signoff`` from
an empty build folder. That run rebuilt release 1.0 and signed it off with
the base configuration. It then built ECO 1 on that routed database and
signed it off with the ECO's own configuration. Both gave **SIGNOFF PASS** at
the release bars, and every own check of both layouts passed. How the ECO's
layout came about is in runs/eco1_layout.rst (layouts eco1-1 and eco1-2) and
runs/eco1_routing.rst (the routing probes).

The run
-------

A fresh clone of commit cfa7f35 was made beside the project's own checkout,
so that the sign-off command finds the locked limits. It ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME, from 00:39:52 UTC on
2026-12-23, for 8,586 s (2 h 23 min, 28.1 GB at most). make exited with 0.
The sign-off command ended, for release 1.0's layout and then for the ECO's::

   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mmse_precoder_eco1: 32 passed; not applicable: antenna, levels

The base configuration's rebuilt, goals and record checks passed. So did the
ECO configuration's rebuilt, frozen, goals and record checks. Both records
in runs/signoff.csv were in the commit: release 1.0's from signoff-8 and the
ECO's from eco1-2 (commit cfa7f35). The own checks printed, for release 1.0:
PASS SLVT share, XCHECK PASS, PASS clock tree at SS and at FF, PASS
accumulator loops at SS and at FF, and SCAN PASS 7778 flops on 8 chains. For
the ECO they printed the same lines with SCAN PASS 7786 flops on 8 chains.

Release 1.0's stages repeated signoff-9, and through it signoff-8. The
detailed route went 22,959, 3,910, 2,960, 127, 0 markers, the release ECO
stage made the same 11 flavour swaps, and the figures matched. The ECO's
stages repeated eco1-2. Its detailed route went 23,614, 3,856, 3,061, 108
and 0 markers. The join read setup +8.3 ps and hold +2.2 ps as routed. The
two sign-off reports have the same figures, all but the bench's wall time.
The views that this run built equal those in views/eco1 byte for byte, and
their header lines name eco1-2.

.. list-table:: Stage times and peak memory of signoff-10, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis, floorplan, placement, scan, clock tree
     - 142 s, 9 s, 373 s, 27 s, 163 s
     - 1.6 GB
   * - Global route and repair
     - 331 s
     - 2.5 GB
   * - Detailed route
     - 2,759 s
     - 25.8 GB
   * - Release ECO stage (flavour swaps), fill, GDS, SPEF
     - 289 s, 46 s
     - 2.8 GB
   * - ECO: synthesis of the patched copy, edit
     - 123 s, 34 s
     - 1.1 GB
   * - ECO: route with every wire destroyed
     - 2,741 s
     - 28.1 GB
   * - ECO: timing as routed, fill, GDS, SPEF, views
     - 132 s, 42 s, about 2 minutes
     - 2.1 GB
   * - The two sign-off runs, each beside its own checks (the run's time
       less the stages')
     - 1,255 s together
     -

The ECO's layout is built only after release 1.0's sign-off ends, since its
detailed route does not fit beside the sign-off command in 48 GB.

The records
-----------

Afterwards, on the same build folder, ``make record`` and ``make
eco_record`` each ran the sign-off command with --record. The command takes
--record only in a run of its own. runs/signoff.csv came out unchanged, which
shows that both layouts repeat their records. ``make eco_handoff`` built the
hand-off of release 1.1 into build/eco/handoff: the GDS, LEF, Liberty at
SS and FF, netlist, SPEF, an integration SDC per mode and the power text,
which names run eco1-2 and the sign-off report of this layout
(doc/integration.rst).

Before and after
----------------

.. list-table:: Release 1.1 (signoff-10, ECO layout) against release 1.0 (signoff-8)
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-10, ECO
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
   * - core_clk skew (sign-off)
     - 70.8 ps
     - 68.8 ps
   * - Port-register skew at SS (sign-off, at most 44.45 ps)
     - 41.3 ps
     - 39.1 ps
   * - Worst signal slew at SS (sign-off, at most 320 ps)
     - 318.2 ps
     - 308.2 ps
   * - Placed cells, SLVT share
     - 63,026, 2.89%
     - 63,091, 2.89%
   * - Wire length
     - 379,274 um
     - 382,341 um
   * - Power (estimate), IR drop
     - 56.59 mW, 1.63%
     - 56.60 mW, 1.63%
   * - cells_added, cells_removed, cells_moved
     -
     - 326, 261, 0 (goals at most 1,500, 1,500 and 0)
   * - nets_rerouted
     -
     - 37,322 (goal at most 63,309)

The goal for nets_rerouted follows the plan's fallback route, which routes
every net of the edited layout. The first plan's goal of 840 was for the
incremental route. That route is open, and its best layout, eco1-1, missed
that goal with 1,063 nets (runs/eco1_layout.rst).

Not done or not checked
-----------------------

- The incremental route of the touched nets alone is open (runs/eco1_layout.rst).
- The GDS files of the two builds of the ECO layout differ as files, while
  the views, the sign-off figures and the records are the same. The GDS
  bytes were not compared further.
- The reset qualification of the inversion unit's assertion start_while_busy
  was not made. It was optional, and the assertion still fires before reset
  under random initial values.
