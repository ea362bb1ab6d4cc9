Release 1.2: run signoff-11
===========================

Release 1.2 carries ECO 2, which swaps the threshold-voltage flavour of
42,243 cells on release 1.1's routed layout to cut leakage. Its clean run,
signoff-11, was one invocation of ``make signoff`` from an empty build
folder. It rebuilt release 1.0 and ECO 1 and signed both off, then built ECO
2 on ECO 1's final database and ran its sign-off. Release 1.0 and ECO 1 gave
**SIGNOFF PASS** at the release bars. ECO 2 failed on its leakage goal,
which swaps cannot meet (specification, "ECO 2", Baseline), and on the
record, whose row was not yet in the commit. **Release 1.2 is not signed
off on leakage_power_mw.** How the layout came about is in
runs/eco2_layout.rst.

The run
-------

A fresh clone of commit 6a1b900 was made beside the project's own checkout,
so that the sign-off command finds the locked limits. It ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=12

with an empty build folder and an empty HOME, from 06:09 UTC on 2026-12-23,
for 11,141 s (3 h 6 min, 27.4 GB at most). The ECO 2 sign-off's exit made
make exit with 2. The sign-off command ended, for release 1.0, ECO 1 and ECO
2::

   SIGNOFF PASS mmse_precoder: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS mmse_precoder_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL mmse_precoder_eco2 (not signed off): 30 passed; failed: goals, record; not applicable: antenna, levels

At the release bars the pending row does not count, so the leakage goal
fails (0.99956 mW against at most 0.6263). The record failed because ECO 2's
row of runs/signoff.csv was written after 6a1b900, by ``make eco2_record``
on layout eco2-1 (runs/eco2_layout.rst). The sign-off command was then run
once more on this run's build, from a clone of commit 2342e4a, which carries
that row and differs from 6a1b900 only in documents, records and scripts
that the build does not run (the picture and the view comparison)::

   signoff run signoff/mmse_precoder_eco2.toml --release --out build/signoff/eco2_release_head -j 6
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mmse_precoder_eco2 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Every own check of the three layouts passed. For ECO 2 they printed PASS
SLVT share, XCHECK PASS, PASS clock tree at SS and at FF, PASS accumulator
loops at SS and at FF, SCAN PASS 7786 flops on 8 chains, LEF FLAVOURS PASS
74 cells compared over 42,243 swaps, and LEAKAGE PASS the cells that may be
swapped leak 61.1% less at TT. The hashes showed release 1.0's and ECO 1's
databases unchanged by the ECO 2 stage, and their DEF and netlist equal byte
for byte to those of release 1.0's run signoff-10 and ECO 1's layout eco1-2.

Release 1.0's and ECO 1's stages repeated signoff-10: the same marker counts
in both detailed routes (22,959 to 0 and 23,614 to 0), and sign-off figures
equal to signoff-10's in every item but the RTL simulation's wall time. ECO
2's stage repeated eco2-1: the same 21 rounds and 42,243 swaps, the same
readings (setup +9.6 ps at SS, hold +8.7 ps at FF), DEF and netlist equal to
eco2-1's byte for byte, and views equal to those in views/eco2. Its sign-off
figures equal eco2-1's in every item but the RTL simulation's wall time.

.. list-table:: Stage times and peak memory of signoff-11, 12 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis, floorplan, placement, scan, clock tree
     - 144 s, 9 s, 578 s, 29 s, 210 s
     - 1.6 GB
   * - Global route and repair
     - 394 s
     - 2.5 GB
   * - Detailed route
     - 3,296 s
     - 26.0 GB
   * - Release ECO stage (flavour swaps), fill, GDS, SPEF
     - 325 s, 44 s
     - 2.8 GB
   * - ECO 1: synthesis of the patched copy, edit
     - 130 s, 37 s
     - 1.1 GB
   * - ECO 1: route with every wire destroyed, timing as routed
     - 2,826 s, 134 s
     - 27.4 GB
   * - ECO 2: swaps, final views, four readings
     - 414 s, 33 s, about 6 minutes
     - 3.8 GB

Placement and the first detailed route took longer than in signoff-10
because the sign-off of layout eco2-1 and its record ran beside them.

What was not run
----------------

The plan of ECO 2 was not given to a reviewer who had no part in it.
scripts/integration_figures.sh was not run on the ECO 2 layout, since it
reads the L and SL views only.
