Revision C: run signoff-17
==========================

Revision C is the base layout after release 2.0 (specification, "Revision
C"). Its RTL adds STATUS bits 1 and 2, from ECO 3's patches, and a core_clk
synchronizer of ring_rst_n that keeps the core side of both crossings idle
while the pin reads low. Flow, constraints, outline, pins, memories and spare
cells are revision B's.

The power-up fault
------------------

With both resets low from power-up, core_rst_n released after five core
cycles and ring_rst_n after eight ring cycles, the ring's flops keep their
power-up values until the third ring_clk edge. Release 2.0's RTL, started in
the power-up state of the report (ring request, marked flag, held USERS 3
and SCALE 0, the status crossing's ring request and first acknowledge stage,
and on its core side the acknowledge, both request stages and bit 48 of the
held word at 1, every other flop at 0), gave::

   [17.335 ns] error: power-up: input ready before the ring domain had left its first reset
   POWER UP FAIL: BENCH FAIL: 355 errors in test core_reset

The core took USERS 3 from the ring's power-up hold register at 10.2 ns, the
status crossing delivered its never-latched word with LOADED set at 15.6 ns,
and the inputs opened at 17.3 ns. The four-state check on the same sequence
showed ``srs_ready=x csi_ready=x`` from 12 ns to its end (990 unknown
samples). With all flops at 1 the run passes on release 2.0's RTL too, since
the ring's reset synchronizer then starts in reset.

The fix idles the core side of both handshakes while the core's own
synchronizer reads ring_rst_n low. After it:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's behaviour (guard tied off)
     - Revision C
   * - tests/unit/power_up (state above)
     - POWER UP FAIL, inputs ready at 17.3 ns
     - POWER UP PASS
   * - four-state check, same sequence
     - XCHECK FAIL 990 unknown samples
     - XCHECK PASS
   * - bench, 12 runs (signoff --only bench)
     -
     - 16 of 16 items passed
   * - faults, with ring_reset_unseen
     -
     - 7 of 7 items passed

A read of SUBBANDS_LO in the first ring cycle after a ring reset, in a
probe of the ring_reset run, returned the current count (2), so the later
first snapshot after a ring reset is not seen by software. Only one clock
phase was probed.

The floorplan check
-------------------

scripts/check_floorplan.tcl read only the placed database, so it never
traced a chain and counted signal wires where there were none, and took the
layers from the limits file alone. It now also reads the stitched database
3_scan.odb and the flow's scripts. On this run::

   layers: 4 routing stages in flow
   scan: 7983 flops on chains {core_clk 7 ring_clk 1} in build/pnr/3_scan.odb
   check_floorplan: 8708 checks, 0 failed

and on its bad inputs::

   FAIL .../flow_chains/scan_stitch.tcl stitches {core_clk 6 ring_clk 2}, not {core_clk 7 ring_clk 1}
   FAIL .../flow_restitch/cts.tcl stitches {core_clk 6 ring_clk 1} again, not {core_clk 7 ring_clk 1}
   FAIL .../flow_layers/droute.tcl routes signals on M2 to M8, outside M1 to M7
   FAIL chain 6 has 125 flops off core_clk

The layout run
--------------

Run signoff-17 was ``make views THREADS=12`` at commit fcf0617 from an empty
build folder, with CI and the function checks beside it for parts of its
time. It did not end: it was stopped in the timing ECO stage's route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis, floorplan, placement, scan, clock tree
     - 247 s, 59 s, 951 s, 67 s, 574 s
     - 1.8 GB
     - 7,983 scan flops on chains {core_clk 7 ring_clk 1}
   * - Global route and repair
     - 962 s
     - 2.4 GB
     - worst setup +12.5 ps, hold +4.3 ps on global-route parasitics
   * - Detailed route
     - 7,364 s
     - 25.9 GB
     - 23,425 violations after the first pass, 1 from the fifth iteration to
       the sixth, 0 after the seventh (a stubborn-tiles iteration)
   * - Flavour stage: readings before, swaps, readings after
     - 282 s, 2,232 s, 346 s
     - 8.6 GB
     - before: setup +23.57 ps (SS), hold -6.11 ps (FF); after: setup
       +21.02 ps, hold +8.05 ps, shift hold +9.94 ps at FF, no slew or
       capacitance violation
   * - Timing ECO stage
     - 959 s
     - 3.9 GB
     - 15 flavour swaps for port skew, one cell new or resized, two nets to
       route again
   * - Timing ECO route
     - stopped in its first pass, about an hour after it began
     -
     - 902 violations at 60% of the first pass, after 10 minutes

Release 2.0's detailed route took 3,612 s. This one took twice as long, with
its first pass at 23,425 violations; the cause was not traced.

The timing ECO route is the stage that stopped the run. Its session reads
5_eco_edit.odb, which keeps the global-route guides of every net, so the
detailed router treats the whole layout as a fresh route for the two
touched nets. ECO 3's null ECO found the same (runs/eco3_layout.rst), and
its route clears the guides of the untouched nets first. Release 2.0's
ECO stage changed no net, so this route never ran there. The next run needs
that fix in flow/eco_route.tcl before the final stage, views and sign-off.

Not run: the final stage, views, the sign-off command, the own checks on the
final layout and a release run. views/ and runs/signoff.csv still hold
release 2.0's, and signoff/pending lists the two checks that must fail for
that reason.
