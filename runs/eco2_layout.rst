ECO 2 layout: run eco2-1
========================

ECO 2 swaps the threshold-voltage flavour of cells on release 1.1's routed
layout to cut leakage (specification, "ECO 2"). This record covers the dry
runs that shaped the swap stage and layout eco2-1, built by
``make eco2_views`` and signed off by ``make eco2_signoff`` on the build
folder of run signoff-10 (a clean clone of cfa7f35), in the project's own
checkout at commit 6a1b900.

Where the leakage is
--------------------

eco/eco2_leakage.tcl on release 1.1's final database gave 1,018.6 uW at TT,
1,869.0 uW at SS and 969.4 uW at FF. The seven SRAM models account for 902.3
uW at each corner, the clock tree (SLVT buffers and loads) for 51.5 uW at TT,
and the 60,806 cells that the rule may swap for 67.3 uW. With all of those in
RVT, whatever the timing, the same script read 958.0 uW at TT, so no swap can
bring sign-off's 1.0438 mW down to the goal of 0.6263 mW.

Dry runs
--------

The first versions of eco/eco2_swap.tcl ran from a copy of the stage's
scripts on release 1.1's database and showed three faults of the method.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - A query of a cell's leakage after each of 60,806 swaps had not ended
       after 10 minutes
     - Each power query after a netlist change propagates the activities
       again
     - All candidates are swapped first and their leakage is read after
   * - With registers among the candidates, the worst path stood at -28.9 ps
       for rounds on end, while single cells were given back
     - A path's points start at the launching register's output, so the
       register's own clock-to-output arc never showed up as a cost, and the
       capturing register's longer setup time did not either
     - The path's start and end registers are given back as well, at a cost
       of 80 ps each
   * - Seven swapped cells kept 17.4 to 20.0 ps of slack after the rounds
       had converged
     - The search takes up to five paths per endpoint, and near-critical
       endpoints had more paths than that on cells that were never swapped
     - When the path search gives nothing back, every swapped cell whose
       worst path through any pin is below the guard band goes back

Two complete dry runs then tried the two candidate sets that the plan weighs,
from the same start:

.. list-table:: Dry runs, own script
   :header-rows: 1

   * - Candidates
     - Swapped
     - Rounds
     - Leakage at TT
     - At SS
   * - Logic and hold buffers (53,334)
     - 37,905
     - 19
     - 991.1 uW (-2.7%)
     - 1,616.8 uW (-13.5%)
   * - Also registers away from the ports (60,806)
     - 42,243
     - 21
     - 977.5 uW (-4.0%)
     - 1,492.1 uW (-20.2%)
   * - Bound: every such cell in RVT, timing ignored
     - 60,806
     - none
     - 958.0 uW (-6.0%)
     - 1,316.9 uW (-29.5%)

The plan takes the second set. These are the three attempts at the leakage
goal, and the bound shows that a fourth could not reach it either.

Layout eco2-1
-------------

The stage started from release 1.1 at setup +8.3 ps and hold +24.5 ps at SS
(the session's own reading). With every candidate in RVT the worst path was
at -335.3 ps, with 12 slew violations. The rounds then gave cells back::

   ECO 2 restore round 1, 6262 paths below the guard band, 11181 cells restored: worst setup -222.7 ps
   ECO 2 restore round 4, 1114 paths below the guard band, 1106 cells restored: worst setup -54.3 ps
   ECO 2 restore round 8, 43 paths below the guard band, 47 cells restored: worst setup 1.7 ps
   ECO 2 restore round 21, 2 paths below the guard band, 0 cells restored: worst setup 9.6 ps
   ECO 2: 42243 of 60806 candidates swapped

The two paths left below the band are release paths with no swapped cell.
The stage took 476 s and 3.8 GB on 8 threads, the final views 34 s. Of the
swaps, 42,080 went from LVT to RVT, 44 from SLVT to RVT and 119 from SLVT to
LVT. eco/lef_flavours.py compared the 74 masters involved::

   LEF FLAVOURS PASS 74 cells compared over 42,243 swaps

The readings as routed, with a fresh extraction::

   ECO 2 func at SS: worst setup 9.6 ps, worst hold 29.2 ps, 0 slew and 0 capacitance violations, worst path through the 42243 swapped cells 20.0 ps
   ECO 2 func at FF: worst setup 186.7 ps, worst hold 8.7 ps, 0 slew and 0 capacitance violations
   ECO 2 shift at SS: worst setup 657.6 ps, worst hold 31.0 ps, 0 slew and 0 capacitance violations, worst path through the 42243 swapped cells 657.6 ps
   ECO 2 shift at FF: worst setup 779.1 ps, worst hold 8.7 ps, 0 slew and 0 capacitance violations

Release 1.1 reads +2.2 ps of hold at FF in the same script. The worst hold
paths ran through hold buffers, and 2,897 of the 2,898 took RVT, which is
slower, so they gained about 6 ps.

The readings script was also run once with a guard band of 25 ps on this
layout, and failed as it must::

   READINGS FAIL func SS: a swapped cell's path keeps 20.0 ps, below the guard band of 25 ps

.. list-table:: Release 1.1 and eco2-1
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-10)
     - eco2-1
   * - Leakage at TT, own script
     - 1,018.6 uW
     - 977.5 uW (-4.0%)
   * - Leakage at SS, own script
     - 1,869.0 uW
     - 1,492.1 uW (-20.2%)
   * - Leakage at FF, own script
     - 969.4 uW
     - 948.0 uW (-2.2%)
   * - Leakage of the swappable cells at TT
     - 67.3 uW
     - 26.2 uW (-61.1%, target at least 50%)
   * - Cells in RVT, LVT, SLVT
     - 0, 61,270, 1,821
     - 42,124, 19,309, 1,658
   * - Setup at SS, hold at FF (readings)
     - +8.3 ps, +2.2 ps
     - +9.6 ps, +8.7 ps
   * - Core clock insertion and skew at SS
     - 271.7 to 341.1 ps, 69.4 ps
     - 271.7 to 341.0 ps, 69.3 ps
   * - Core clock insertion and skew at FF
     - 180.3 to 236.8 ps, 56.6 ps
     - 180.3 to 236.8 ps, 56.5 ps
   * - Ring clock at SS
     - 127.5 to 145.0 ps, 17.5 ps
     - 127.4 to 144.9 ps, 17.4 ps
   * - SLVT share
     - 2.89%
     - 2.63%
   * - Scan shift
     - 7,786 flops on 8 chains
     - 7,786 flops on 8 chains

The accumulator loops lost most of their setup margin but stay well met,
since nearly every cell on them took RVT. The worst setup path is at +41.5
ps at SS (lane 1, Q), against +256.4 ps in release 1.1, and hold at FF is
+66.1 to +67.6 ps, against +49.6 to +51.1 ps. The table is in the
specification ("ECO 2", Accumulator loops).

Own checks
----------

Every own check of ``make eco2_own_checks`` passed: the clock tree at SS and
FF, the SLVT share, the scan shift simulation (7,786 flops on 8 chains), the
accumulator loops at SS and FF, the four-state reset check on ECO 1's RTL,
the LEF twins, the leakage table, and the hashes. The last one found release
1.0's and ECO 1's databases as they were before the stage, and their DEF and
netlist equal to those of signoff-10 and eco1-2.

Sign-off
--------

``make eco2_signoff`` ran the sign-off command beside the own checks. Every
check passed but the record, since ECO 2 had no row in runs/signoff.csv yet,
and the goals, where leakage is open::

   fail leakage_power_mw: 0.99956 (at most 0.6263)
   SIGNOFF FAIL mmse_precoder_eco2 (not signed off): 30 passed; failed: record; open: goals; not applicable: antenna, levels

frozen passed its 26 items, with cells_resized 42,243 and nothing added,
removed, moved or rerouted. equiv proved the swapped netlist against ECO 1's
synthesized one, and the DRC and LVS decks passed. power_mw is 55.99 mW
against 56.60 mW, since RVT cells also take less internal power (14.53 mW
against 15.00 mW). ``make eco2_record`` then wrote ECO 2's row of
runs/signoff.csv in a run of its own (1,568 s of it in the DRC deck, beside
the release run's detailed route), which ended::

   SIGNOFF OPEN mmse_precoder_eco2 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

What was not run
----------------

The plan was not given to a reviewer who had no part in it. The clean
release run of this commit is recorded in runs/release_1_2.rst.
