Urubamba-MMSE integration notes
===============================

mmse_precoder is a flat hard macro in ASAP7 that computes the MMSE precoder
weights of one 64-antenna carrier. The SoC carries four instances, one per
100 MHz carrier, each fed by its neighbours on the west and read by its
consumer across the carrier on the east, with the four register ring nodes
chained on one ring. The block runs core_clk at 1.125 GHz (889 ps)
and ring_clk at 100 MHz, the two asynchronous to each other.

The figures on this page come from run signoff-8, release 1.0: a clean
clone of commit 31d4e23 built every stage with 12 threads and ran the
sign-off command at the release bars and every own check, in one invocation
of ``make signoff`` from an empty build folder. Its layout is that of run
signoff-7, the clean run of the candidate 2b63a92, figure for figure, and
its views equal the committed ones byte for byte. The ECO stage made 11
flavour swaps on the routed database (one slew-limited driver from LVT to
SLVT, and ten clock leaf buffers of early port registers from SLVT to LVT).
Every own check passed, and the sign-off command ended with this line::

   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels

scripts/integration_figures.sh read the figures from that run's build
folder. The SDCs and the power text quoted below come from ``make handoff``
on the same layout. The ports, beat formats and registers are given in the
interface document, and the floorplan, grid and clock tree are derived in the
specification.

Revision C
----------

Revision C is a new layout of the same outline, supply, memories and spare
cells as release 2.0, with its pins but core_clk and core_rst_n, which are
now 24 nm wide on the nearest M5 track (see Outline and pins). It is not a
release (specification, "Revision C"). Two changes reach the ports:

- STATUS bits 1 (ERRORS) and 2 (REJECTED) (interface document, "STATUS").
  Bit 1 reads 1 while any of the four error counters is nonzero, and stays
  set until the next core reset. Bit 2 reports a USERS write of 0 or of 9 to
  255, and the read of STATUS that returns it clears it. Software that polls
  STATUS can skip reading the counters while bit 1 is clear, and must compare
  the counters with their last values to see a second error. Both bits only
  appear in this node's own read of STATUS, so the ring's frames for other
  nodes pass as before.
- The core takes nothing from the ring while it sees ring_rst_n low, so the
  SoC must hold ring_rst_n low from power-up (see Resets below).

views/ holds the abstract and the models of revision C's layout from run
signoff-20 (runs/revision_c_pins.rst), which is SIGNOFF PASS but misses the
own check of gaps at short edges. A SoC that timed against release 2.0's
views must time again: scripts/view_arcs.py --new finds 922 common port
arcs, of which 431 moved by more than 10 ps at SS and 166 at FF
(runs/signoff-20_arcs_ss.txt and runs/signoff-20_arcs_ff.txt list those
over 25 ps, 55 and 9). The largest moves at SS are the clock-to-output arcs
of scan_out[1] (up to +125.6 ps) and the scan_in[0] constraints (up to
52.8 ps). The views add one arc, ring_rst_n setup to core_clk (-224.3 ps at
SS, -161.8 ps at FF, rise), from the core's synchronizer of that pin; the
pin stays asynchronous, and the arc only carries the constraints' 889 ps
bound on the reset pins. The abstract LEF keeps release 1.1's pins but
core_clk and core_rst_n, whose shapes are given in Outline and pins (LEF
PINS PASS, 313 pins, 2 of them replaced), and its obstructions reach
139.919 um, 0.751 um short of the north edge (140.027 um in release 2.0).
In the netlist, 21 of the 127 clock gates (ICGx2) are SLVT, so the SoC
reads the SLVT library for them, as it does for the tree's buffers.

The figures below come from scripts/integration_figures.sh on the build
folder of run signoff-20, from its sign-off report and from the own checks.
The sections after release 1.1's still give release 1.0's figures where
they differ.

.. list-table:: Figures of revision C (signoff-20) that differ from release 2.0
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-14)
     - Revision C (signoff-20)
   * - Leakage at TT on the workload (sign-off)
     - 0.9926 mW
     - 0.9959 mW
   * - Power on the workload (estimate)
     - 56.28 mW
     - 56.15 mW
   * - IR drop on VDD, VSS (estimate)
     - 2.21%, 0.75%
     - 1.68%, 0.73%
   * - Worst setup at SS, worst hold at FF (sign-off)
     - +21.0 ps, +6.8 ps
     - +21.0 ps, +5.66 ps
   * - core_clk insertion at SS and FF, clock tree check
     - 289.0 to 345.5 ps, 187.5 to 232.7 ps
     - 277.2 to 343.3 ps, 183.9 to 240.8 ps
   * - core_clk insertion at the registers in the models, SS and FF
       (scripts/integration_figures.sh)
     - 264.7 to 328.8 ps at SS
     - 253.6 to 328.2 ps (mean 295.9 ps), 174.8 to 234.9 ps (mean 201.6 ps),
       equal to the layout's
   * - ring_clk insertion at SS, clock tree check
     - 130.7 to 148.1 ps
     - 126.2 to 141.6 ps
   * - Port-register skew at SS (sign-off)
     - 24.4 ps
     - 37.8 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, SS
     - -64.8 ps, 183.9 ps
     - -82.9 ps, 179.4 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, FF
     - -73.0 ps, 134.0 ps
     - -83.6 ps, 141.8 ps
   * - ring_in_frame setup and hold to ring_clk (rise) in the model, SS
     - -6.8 ps, 27.4 ps
     - 10.8 ps, 10.3 ps
   * - prec_valid clock-to-output (rise) over the model's loads, SS
     - 585.4 to 817.1 ps
     - 568.4 to 800.2 ps
   * - prec_valid clock-to-output (rise) over the model's loads, FF
     - 385.6 to 490.9 ps
     - 376.1 to 481.4 ps

The models' output arcs of prec_valid lie within 0.7 ps of the layout's at
the same load, and their srs_valid constraints equal the layout's.
Sign-off's port slacks, read again in the figure script's own session,
agree to 0.01 ps: srs_valid setup +239.10 ps and prec_valid setup +115.35
ps at SS, and the smallest port hold +9.57 ps at FF (scan_in[1]). The
integration SDC moves port slacks at SS by up to 5.90 ps for setup and 7.12
ps for hold in func mode (1.43 and 1.23 ps in shift mode), and not at all at
FF. The IR drop leaves the SoC 1.32% of drop on VDD and 2.27% on VSS at
each instance. The scan shift simulation of the layout's netlist
(scripts/scan_shift_sim.sh) shifts 1,122 or 1,123 flops through each
core_clk chain and 125 through chain 7 on ring_clk, 7,983 in all. The
hand-off folder's power text, which scripts/handoff_power.py writes from
this layout's sign-off report, gives 56.15 mW on the workload, 36.54 mW of
it in the memories, with the specification's 33.0 mW assumed for the SRAMs.

Release 2.0: revision B
-----------------------

Release 2.0 hands off revision B, a new base layout of the same outline, pins,
supply and memories (specification, "Revision B"). It carries ECO 1's
SUBBANDS read pair in its RTL, 97 clusters of spare cells (1,455 cells named
spare_*, all LVT), and the threshold-voltage swaps of ECO 2 as a flow stage:
44,624 cells took RVT or LVT, and the clock tree, the spares, the memories
and every cell on a port path kept the flavour that closure gave them. The
clock tree has no dummy loads. The abstract LEF keeps release 1.1's size, pin
names, pin shapes and pin layers (own check scripts/lef_pins_check.py, 313
pins). As in release 1.2, the SoC must read the kit's RVT Liberty and LEF
beside the L and SL ones when it reads the block's netlist. The spare cells
are not in the RTL. Their gates' outputs are open, and the spare flops sit on
the scan chains, so a chain holds 1,122 to 1,124 flops (124 on chain 7) and
the count per chain in the scan section below is release 1.0's.

The figures below come from run signoff-14, whose views are in views/ at
commit 0fc7a6c and whose layout the release run signoff-15 rebuilt (runs/release_2_0.rst). The
port arcs of the models are set against release 1.1's by
scripts/view_arcs.py, and runs/signoff-14_arcs_ss.txt and
runs/signoff-14_arcs_ff.txt list every arc that moved by more than 10 ps:
264 of 922 at SS and 146 at FF.

.. list-table:: Figures of release 2.0 that differ from release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-2)
     - Release 2.0 (signoff-14)
   * - Leakage at TT on the workload (sign-off)
     - 1.0438 mW
     - 0.9926 mW
   * - Power on the workload (estimate)
     - 56.60 mW
     - 56.28 mW
   * - IR drop on VDD, VSS (estimate)
     - 1.63%, 0.74%
     - 2.21%, 0.75%
   * - Worst setup at SS, worst hold at FF (sign-off)
     - +8.3 ps, +2.15 ps
     - +21.0 ps, +6.8 ps
   * - core_clk insertion at SS and FF, clock tree check
     - 271.7 to 341.1 ps, 180.3 to 236.8 ps
     - 289.0 to 345.5 ps, 187.5 to 232.7 ps
   * - ring_clk insertion at SS, clock tree check
     - 127.5 to 145.0 ps
     - 130.7 to 148.1 ps
   * - Port-register skew at SS (sign-off)
     - 39.1 ps
     - 24.4 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, SS
     - 33.5 ps, 88.0 ps
     - -64.8 ps, 183.9 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, FF
     - -17.9 ps, 105.8 ps
     - -73.0 ps, 134.0 ps
   * - ring_in_frame setup and hold to ring_clk (rise) in the model, SS
     - 13.6 ps, 7.7 ps
     - -6.8 ps, 27.4 ps
   * - prec_valid clock-to-output (rise) over the model's loads, SS
     - 585.6 to 781.7 ps
     - 585.4 to 817.1 ps
   * - prec_valid clock-to-output (rise) over the model's loads, FF
     - 396.0 to 491.4 ps
     - 385.6 to 490.9 ps

The arcs moved because revision B is placed, clocked and routed anew, not
because of the swaps, which left the port paths alone. By group at SS, the
input constraints of srs_data and csi_data moved by up to 36 ps (165 arcs),
the control inputs srs_valid, csi_valid, csi_last and srs_last by up to 125
ps, scan_in by up to 80 ps and ring_in by up to 23 ps, and the clock-to-output
arcs of prec_data, prec_valid, prec_last and prec_exponent by up to 35 ps,
srs_ready and csi_ready by up to 81 ps, scan_out by up to 90 ps (the chains
were stitched again with the spare flops in) and ring_out by up to 22 ps; two
arcs of core_clk itself moved by up to 20 ps. At FF every group moved less,
srs_valid by up to 55 ps and scan_out by up to 55 ps. The setup arc of
srs_valid at SS ends at the enable of the sounding ingest's beat clock gate
(u_srs_ingest/u_beat_gate/u_icg/ENA), whose clock arrives at 227.1 ps against
a mean of 295.4 ps at the registers, with 112.0 ps of data path. The SoC must
therefore hold srs_valid up to 184 ps after the clock edge at the pin, against
88 ps before, and may set it up 65 ps later. scripts/integration_figures.sh,
which reads every flavour of the layout, gave the models' insertion at SS as
264.7 to 328.8 ps on core_clk and 104.6 to 125.5 ps on ring_clk, equal to the
layout's, and the models' arcs of srs_valid and prec_valid within 0.5 ps of
the layout's. Sign-off's slack check passes at the specification's port
budgets in both modes at SS, TT and FF. The larger IR drop on VDD is still
within the specification's 3%, and it leaves the SoC 0.79% of drop on VDD at
each instance.

Release 1.2: the ECO 2 layout
-----------------------------

Release 1.2 hands off the layout of ECO 2, which is release 1.1's layout with
42,243 cells in another threshold-voltage flavour: 42,080 from LVT to RVT, 44
from SLVT to RVT and 119 from SLVT to LVT. No cell moved and no wire, via or
fill changed, and the sign-off command's frozen check confirms that ports,
pins, pin order, outline, placement, clock tree, logic and every layer from
V0 to V9 are release 1.1's. The outline, pins, supply and register ring
below therefore hold as they are. The clock tree, the port registers and the
memories kept their flavours. The abstract LEF keeps release 1.1's pins and
obstructions and also lists the RVT implant layers (RVTN, RVTP) over the
block, which the SoC can ignore. The SoC must read the RVT Liberty and LEF of
the kit beside the L and SL ones when it reads the block's netlist.

The Liberty models of layout eco2-1 are in views/eco2, and
``make eco2_handoff`` builds the hand-off into build/eco2/handoff. The
figures that moved come from eco2-1's sign-off and own checks, and the
models' port arcs from eco/eco2_view_arcs.py, which sets the arcs of
views/eco1 and views/eco2 side by side. scripts/integration_figures.sh reads
the L and SL views only and was not run on this layout, so the models'
insertion figures were not read for this section.

.. list-table:: Figures of release 1.2 that differ from release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-2)
     - Release 1.2 (eco2-1)
   * - Leakage at TT on the workload (sign-off)
     - 1.0438 mW
     - 0.9996 mW
   * - Leakage at SS, 0.63 V, 100 C (own script, default states)
     - 1.869 mW
     - 1.492 mW
   * - Power on the workload (estimate)
     - 56.60 mW
     - 55.99 mW
   * - IR drop on VDD
     - 1.63%
     - 1.62%
   * - Worst setup at SS, worst hold at FF (sign-off)
     - +8.3 ps, +2.15 ps
     - +9.6 ps, +8.67 ps
   * - core_clk insertion at SS and FF, clock tree check
     - 271.7 to 341.1 ps, 180.3 to 236.8 ps
     - 271.7 to 341.0 ps, 180.3 to 236.8 ps
   * - Port-register skew at SS (sign-off)
     - 39.1 ps
     - 39.1 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, SS
     - 33.5 ps, 88.0 ps
     - 101.1 ps, 8.4 ps
   * - srs_valid setup and hold to core_clk (rise) in the model, FF
     - -17.9 ps, 105.8 ps
     - 3.9 ps, 80.6 ps
   * - ring_in_frame setup and hold to ring_clk (rise) in the model, SS
     - 13.6 ps, 7.7 ps
     - 43.6 ps, -21.4 ps
   * - prec_valid clock-to-output (rise) over the model's loads, SS
     - 585.6 to 781.7 ps
     - 630.8 to 923.0 ps
   * - prec_valid clock-to-output (rise) over the model's loads, FF
     - 396.0 to 491.4 ps
     - 411.4 to 532.1 ps

The port paths gave up margin, because their logic and buffers took RVT
where the paths had more than the guard band to spare. The input ports now
ask for up to 68 ps more setup at SS and the outputs take up to 141 ps more
at the largest load of the model. Sign-off's slack check passes at the
specification's port budgets, and the stage's readings keep at least 20 ps
on every path through a swapped cell. An SoC that times the block from these models
sees the new arcs. Most of the block's leakage is the SRAM models' 0.902 mW,
which is an estimate from the kit's typical-only memory views.

Release 1.1: the ECO 1 layout
-----------------------------

Release 1.1 hands off the layout of ECO 1 (the SUBBANDS read pair; the
interface document gives the holding register, its resets and the order of
reads). It is release 1.0's routed layout with 326 cells added near the ring
logic, 261 dead gates removed, no release cell moved, and every net routed
again from new guides on the same placement. Ports, pins, pin order, outline,
the supply grid and the clock tree's cells are release 1.0's, so the outline,
pins, grid, port budgets and register ring below hold unchanged. The figures
that moved are read by scripts/integration_figures.sh from the build of
layout eco1-2 (SIGNOFF_DIR set to its record run, which gave SIGNOFF PASS
mmse_precoder_eco1 with 31 checks); the views of eco1-2 are kept in
views/eco1 and ``make eco_handoff`` builds the hand-off into
build/eco/handoff.

.. list-table:: Figures of release 1.1 that differ from release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-8)
     - Release 1.1 (eco1-2)
   * - Scan chain 7 (ring_clk)
     - 108 flops, 7,778 in all
     - 116 flops, 7,786 in all (the eight holding flops; even length, so
       the chain still returns its input as it went in)
   * - core_clk insertion at the register clock pins, Liberty and layout, SS
     - 245.2 to 325.7 ps
     - 246.2 to 324.6 ps
   * - core_clk insertion, FF
     - 168.7 to 231.3 ps
     - 168.4 to 230.5 ps
   * - srs_valid setup to core_clk (rise), SS and FF
     - 28.8 ps, -21.6 ps
     - 33.5 ps, -17.9 ps
   * - prec_valid clock-to-output at 8 fF (rise), SS and FF
     - 588.4 ps, 394.4 ps
     - 600.4 ps, 403.2 ps
   * - Sign-off slack at SS: srs_valid setup, prec_valid setup
     - 133.92 ps, 108.42 ps
     - 128.85 ps, 96.48 ps
   * - Smallest hold of any port at FF (sign-off)
     - +9.66 ps, csi_data[39]
     - +15.89 ps, scan_in[6]; of a data port +17.99 ps, csi_data[32]
   * - Power on the workload (estimate), IR drop on VDD and VSS
     - 56.59 mW, 1.63% and 0.74%
     - 56.60 mW, 1.63% and 0.74%

The Liberty models of eco1-2 agree with the layout as release 1.0's did:
insertion exactly, the output arcs within 0.7 ps at the same load, and
sign-off's port slacks within 0.01 ps. The integration SDC moves port slacks
at SS by up to 1.36 ps for setup and 0.58 ps for hold in func mode (2.94 and
1.35 ps in shift mode), and not at all at FF. The scan chain lengths of
eco1-2 come from the ECO's scan shift simulation (SCAN PASS, 7,786 flops on
8 chains), since the ECO writes no scan-chain report of its own and the
figure script's scan reading fails on its build. The two margins that were
slim in release 1.0 grew: the worst signal slew is 308.2 ps at SS
(u_lanes/u_fusion/_3600_/A) against 320 ps, and the earliest port register
of core_clk is 39.1 ps ahead of the mean at SS, against 44.45 ps.

The sections below give release 1.0's figures where they differ.

Outline and pins
----------------

The die is 208.872 um wide and 140.67 um high (29,382 um2), with the core
2.16 um inside it on every side. Positions below are pin centres, measured
along the pin's edge from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - srs_valid, srs_ready, srs_data[63:0], srs_last
     - west
     - M6
     - y = 72.40 to 97.74 um
   * - csi_valid, csi_ready, csi_data[63:0], csi_last
     - west
     - M6
     - y = 42.83 to 68.18 um
   * - prec_valid, prec_ready, prec_data[127:0], prec_exponent[5:0],
       prec_last
     - east
     - M6
     - y = 26.32 to 78.54 um
   * - core_clk, core_rst_n
     - south, at the south-west corner
     - M5
     - x = 21.90 and 22.86 um
   * - scan_in[7:0]
     - south
     - M5
     - x = 62.94 to 65.63 um
   * - scan_en, scan_out[7:0], scan_mode
     - south
     - M5
     - x = 90.20 to 93.66 um
   * - ring_in_data[7:0], ring_in_frame, ring_out_data[7:0], ring_out_frame,
       ring_rst_n, ring_clk
     - south
     - M5
     - x = 104.80 to 112.09 um
   * - VDD, VSS
     - area
     - M9
     - ten straps each, see below

Every signal pin is one minimum width wide and centred on a track of its
layer. In revision C this holds for core_clk and core_rst_n too. Up to
release 2.0 these two were 48 nm wide, two M5 widths, centred at x = 21.88 and
22.88 um, which breaks the kit's M5 width rule (no even multiple of the
minimum width). Revision C draws them 24 nm wide on the nearest M5 track, so
their centres moved by 20 nm.

Layers and supply
-----------------

Signals inside the block are routed within M1 to M7, and the routed DEF of
signoff-8 has no signal wire above M7. M8 and M9 carry only the supply mesh.
The abstract LEF blocks M1 to M9 over the whole block, so the SoC can route
over it only on the Pad layer. Note that the obstruction ends at
y = 139.874 um, the top of the block's own shapes, 0.796 um short of the north
edge.

The block's grid has M1 and M2 rails at 0.54 um, M5 and M6 straps at 5.4 um,
M7 straps at 10.8 um and an M8 and M9 mesh at 21.6 um. Its supply pins are the
ten M9 straps of each net, 1.6 um wide, running north-south from y = 2.151 to
138.519 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap left edges (um)
   * - VDD
     - 6.56 + 21.6 k, k = 0 to 9 (6.56 to 200.96)
   * - VSS
     - 3.36 + 21.6 k, k = 0 to 9 (3.36 to 197.76)

The SoC grid must reach every strap of both nets, for example with Pad-layer
straps across the block and V9 vias onto each M9 strap. The block's IR drop
below is computed with every strap held at the supply, so a strap that the SoC
leaves unconnected makes it worse.

Clocks
------

core_clk enters at the south-west corner, where the carrier's clock spine drops
beside the channel estimator, and a tree built from the pin reaches every
register of the core domain. For balancing, the SoC takes the insertion delay
from the Liberty models, whose clock-tree-path arcs give the earliest and
latest arrival at a register clock pin from an ideal edge at the clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean over the registers
   * - core_clk
     - SS
     - 245.2 ps
     - 325.7 ps
     - 291.5 ps
   * - core_clk
     - FF
     - 168.7 ps
     - 231.3 ps
     - 196.7 ps
   * - ring_clk
     - SS
     - 99.2 ps
     - 121.1 ps
     - 110.1 ps
   * - ring_clk
     - FF
     - 68.5 ps
     - 82.9 ps
     - 75.9 ps

With the BUFx4_ASAP7_75t_L that sign-off places in front of the pin, the mean
rises to 308.3 ps at SS and 203.3 ps at FF for core_clk, and to 133.5 ps and
84.8 ps for ring_clk. The project's clock tree check, which also times that
buffer and includes the memories' clock pins, reads core_clk at 271.5 to
342.7 ps (skew 71.2 ps) at SS and 180.9 to 237.8 ps (skew 56.9 ps) at FF,
within the specification's 350 ps and 80 ps at both corners. The SoC balances
core_clk so that the block's registers see the clock at the mean arrival of
the registers that talk to the block, as the port budgets below assume.

ring_clk is asynchronous to core_clk in the block and needs no phase relation
to it. Its pin is on the south edge at x = 112.09 um.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low. Each passes a
two-stage synchronizer in its own domain and must be held low for at least
four cycles of its own clock with that clock running. ring_rst_n must be low
from power-up until then, because the core takes nothing from the ring while
it sees that pin low and trusts the ring once it sees it high. The two pins
may be released in either order, and core_clk may run before ring_clk
arrives. A reset of one domain leaves the other running, as the interface
document describes under "Resets".
While the core is in reset, srs_ready, csi_ready and prec_valid are low, and
after it the streams take no beat until the ring has sent its configuration
again. A ring reset leaves the streams and the output running.

The core cannot tell where a source stands within a subband. The integration
must therefore reset both sources (sounding and Type II) and the consumer of
the precoder output with core_rst_n, and restart both sources at the first beat
of the same subband. ring_rst_n resets only the ring node and its registers.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not
from the clock pin, so the insertion delay does not take from it. Sign-off
drives every input with BUFx4_ASAP7_75t_L and loads every output with 4 fF
(8 fF on prec\_).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, in and out
     - shift, in and out
   * - srs\_, csi\_
     - core_clk
     - 355 ps
     - 2 ns
   * - prec\_
     - core_clk
     - 445 ps
     - 2 ns
   * - ring_in\_, ring_out\_
     - ring_clk
     - 4.5 ns
     - 4.5 ns
   * - scan_in[6:0], scan_out[6:0]
     - core_clk
     - 355 ps
     - 2 ns
   * - scan_in[7], scan_out[7]
     - ring_clk
     - 355 ps
     - 2 ns

The minimum delays are 0 on both sides. For example, the channel estimator's
srs_data must arrive at the pin within 355 ps after core_clk reaches the
block's registers (at their mean), and must not change before that edge.
core_rst_n and ring_rst_n are bounded to 889 ps inside the block and carry no
budget of the SoC.

The integration SDC of each mode (``make handoff``) holds these constraints
with the clocks, derates and exceptions that sign-off reads, and sources no
script of the sign-off command. Its comments give the mean arrivals
at SS and FF, and its port delays take as reference pin the register nearest
the mean at FF, where the ports' hold margins are smallest, because OpenSTA
keeps only one reference pin for a port. scripts/integration_figures.sh
reads every port of signoff-8 on its final database and SPEF under both
SDCs. At FF the integration SDC gives the mode SDC's slack at every port
exactly. At SS its reference lies a little
off the mean there, and the port slacks move by up to 0.46 ps for setup and
0.11 ps for hold in func mode (2.34 and 1.57 ps in shift mode).

Register ring
-------------

The four instances are chained on one ring: the ring master's output feeds
ring_in of instance 0, each instance's ring_out feeds the next instance's
ring_in, and ring_out of instance 3 returns to the master. A frame with hop
count h is carried out by instance h, so the master addresses the instances
with hop counts 0 to 3. Each node passes every byte on two ring cycles later,
so a frame returns to the master eight ring cycles after it left, plus the
master's own wiring.

.. list-table:: Reading USERS (address 0x00) of instance 2
   :header-rows: 1

   * - Node
     - Hop count in
     - Hop count out
     - Action
   * - instance 0
     - 2
     - 1
     - forwards
   * - instance 1
     - 1
     - 0
     - forwards
   * - instance 2
     - 0
     - 255
     - reads USERS into byte 2
   * - instance 3
     - 255
     - 254
     - forwards

A frame that instance h carried out comes back with hop count 252 + h, and a
frame sent with a hop count of 4 or more, which no instance acted on, comes
back four lower. Between two instances, the 4.5 ns output and 4.5 ns input
budgets leave 1 ns of the 10 ns ring period for the wire and for the ring_clk
skew between the two.

Scan
----

Every flop is on one of eight chains, split by clock domain. In shift mode
scan_en and scan_mode are 1 and both clocks run at 100 MHz. The flops are
SDFH, which have only an inverted output, so each flop inverts the bit it
passes on, and a chain of odd length returns its input inverted. Run signoff-8
has these chains, 7,778 flops in all:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 6
     - scan_in[k], scan_out[k]
     - core_clk
     - 1,096, 1,095, 1,096, 1,096, 1,096, 1,095 and 1,096
   * - 7
     - scan_in[7], scan_out[7]
     - ring_clk
     - 108

For example, chains 1 and 5 have odd length and return their input inverted,
and the other six return it as it went in. scan_en and scan_mode must be 0 in
functional use.

Power and IR drop
-----------------

On the bench's sustained workload (eight subbands of eight users, 27.51 us)
the block draws 56.59 mW at TT. The memories account for 36.54 mW of it: the
33.0 mW that the specification assumes (5 mW for each of the four
fakeram_256x64 and the two fakeram7_64x256, and 3 mW for the
fakeregfile_128x64) and 3.54 mW that the models' own Liberty gives. The power
text of the hand-off gives the parts. The power and the IR drop below are
estimates, since both rest on the typical-only SRAM models.

The static IR drop at that power, with every M9 strap held at the supply, is
1.63% on VDD (11.4 mV) and 0.74% on VSS (5.2 mV), against the specification's
3% per rail. The SoC grid's own drop up to the straps adds to it, so the SoC
must keep its share within 1.37% on VDD and 2.26% on VSS at each instance.

Estimates
---------

The kit's SRAM models are typical only. Everything that rests on them is an
estimate: the slack of every path into or out of the seven memories at SS and
FF (taken with a 10% derate on the memories' own arcs), the memories' minimum
period, the power and the IR drop. The port arcs of the Liberty models start
and end at registers and pass no memory.

Hand-off views
--------------

``make handoff`` builds the views of the routed layout into build/handoff:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - mmse_precoder.gds
     - layout, with the seven memories as empty cells
   * - mmse_precoder.lef
     - abstract of the block
   * - mmse_precoder_ss.lib, mmse_precoder_ff.lib
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - mmse_precoder.v
     - final netlist, without taps and fillers
   * - mmse_precoder.spef
     - extracted parasitics
   * - mmse_precoder_func.sdc, mmse_precoder_shift.sdc
     - integration SDC of each mode
   * - mmse_precoder_power.txt
     - SRAM power used, the block's power and its IR drop, from the sign-off
       report of the same layout

The power text is taken from the sign-off report in build/signoff, and the
make stops if that report was made on another layout. The LEF and both Liberty
models are also kept in views/, and every whole sign-off run compares them with
the ones it has just built. Their first line names the generator and the run.

The Liberty models are written from the functional SDC at their corner without
the input drivers and output loads, and carry no OCV derate and no clock
uncertainty, so the SoC applies its own. Their arcs start from an ideal edge at
the clock pin, and each output's table is indexed by the load outside the pin.
The reset pins' setup arcs come from the block's own bound on the reset wires.

scripts/integration_figures.sh checks three arcs of each model of signoff-8
against a timing report of the same layout with the same parasitics, taken
without OCV derates and without the input driver, as the models are:

.. list-table::
   :header-rows: 1

   * - Arc
     - Liberty
     - Same layout
   * - srs_valid setup to core_clk, SS
     - 28.8 ps (rise), 31.8 ps (fall)
     - 28.8 ps: 203.1 ps of data into the sounding ingest's clock gate, whose
       clock arrives at 223.1 ps, plus its 48.8 ps setup
   * - srs_valid setup to core_clk, FF
     - -21.6 ps (rise), -22.7 ps (fall)
     - -21.6 ps: 109.9 ps of data, clock at 156.8 ps, setup 25.2 ps
   * - prec_valid clock-to-output at 8 fF, SS
     - 588.4 ps (rise)
     - 589.8 ps from the core reset register, at 8.33 fF with the wire
   * - prec_valid clock-to-output at 8 fF, FF
     - 394.4 ps (rise)
     - 395.4 ps at 8.33 fF
   * - core_clk insertion, SS
     - 245.2 to 325.7 ps
     - 245.2 to 325.7 ps over the register clock pins
   * - core_clk insertion, FF
     - 168.7 to 231.3 ps
     - 168.7 to 231.3 ps

Read at the same 8.33 fF, the tables give 589.1 ps at SS and 394.7 ps at FF,
so the output arcs agree with the layout to within 0.7 ps. Sign-off reads the
same ports with the 5% OCV and the BUFx4 drivers, which the models leave to
the SoC. With both, the same layout and parasitics give sign-off's slacks to
within 0.01 ps: 133.92 ps on srs_valid and 108.42 ps on prec_valid at SS, and
+9.66 ps of hold on csi_data[39] at FF, the smallest hold of any port.

Open items
----------

- The two sign-off checks that failed on the preparatory run signoff-6 pass
  on release 1.0 with little to spare. In the clocks check,
  u_lanes/u_fusion/csi_sample[3] is clocked at 267.0 ps at SS, 41.3 ps ahead
  of the mean of 308.3 ps, within the 44.45 ps (5% of the period) that every
  register on a port path must keep, and none of the 294 port registers of
  core_clk lies outside it. In the electrical check, no pin exceeds the 320 ps
  slew limit, and the worst is u_fused0/_1499_/A1 at 318.2 ps at SS.
- The Liberty models cover the functional mode only. Scan shift at the SoC is
  timed from the shift SDC on the hand-off netlist and SPEF.
- No model has a typical corner or any power data. The power at the workload
  is in the power text.
- The GDS holds the seven memories as empty cells, so the SoC merges the
  memories' own layouts before its DRC and LVS.
- The LEF has no antenna data.
