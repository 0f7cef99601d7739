.. ======================================================================
.. S12.rst
.. Runs S12 to S15, the release make signoff of both revisions
.. ======================================================================

===========================================================
Runs S12 to S15: Release Sign-off of Both Revisions
===========================================================

1 Run
=====

``make signoff`` ran once, without a stop, from a clean clone of commit
63b165d with an empty build folder. Its layout step rebuilt the engine
(layout E12) and the cluster (layout C13, with review findings DR-26 and
DR-27 fixed in the top's RTL) from the RTL to their GDS, then ran the
timing ECO of both levels at 1.18 ns (run X03, the same round tables).
It then ran a whole sign-off of the engine (S12) and of the cluster
(S13) at 1.22 ns, of the engine after its ECO (S14) and of the cluster
after its ECO (S15) at 1.18 ns, each with ``--record``, and every check
of the project's own for both revisions. Independent steps ran side by
side, eight threads at most each. The run took 168 minutes (wall). The
layouts are the same, byte for byte, as those of runs C13 and X03 built
earlier in the working tree (same DEF checksums).

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S12/verdicts.txt``, and is shown below. A step's PASS means that
its targets ended without error. The sign-off verdict of each level is
the last line of its detail.

.. code-block:: text

   layout           PASS   1868 s  SIGNOFF PARTIAL rxe_cluster_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   bumps            PASS     11 s  PASS bumps: the bump files match the floorplan
   reset-check      PASS      2 s  RESET CHECK PASS
   known-misses     PASS      3 s  known misses: DR-17 second trigger inside a repetition run, still missed
   setting-reset    PASS     14 s  SETTING RESET PASS 240 writes
   clock-gate       PASS     19 s  CLOCK GATE CHECK PASS: latency directed
   scan-shift       PASS    107 s  SCAN SHIFT CLUSTER PASS
   dr-checks        PASS    316 s  847 MHz: DR27 PROBE CLEAN 2476 of 2476 writes performed at 1.180 ns, 951 of them repeated after the release
   engine-eco-signoff PASS   3127 s  SIGNOFF OPEN rxe_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   engine-signoff   PASS   3134 s  SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slvt-share       PASS      3 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 23693)
   eco-slvt-share   PASS      4 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.1% (17 of 23693)
   utilization      PASS      5 s  PASS utilization  engine utilization 53.94% (target 54% +/- 0.5); channels 9.99 to 10.04 um (at most 12), outline ratio 1.60 (1.5 to 1.7)
   eco-checks       PASS     47 s  PASS eco_frozen_supply: 2 special nets keep all 144295 wires, vias and shapes
   eco-scan-shift   PASS    142 s  SCAN SHIFT CLUSTER PASS
   ir-records       PASS   2109 s  
   cluster-eco-signoff PASS   4658 s  SIGNOFF OPEN rxe_cluster_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   cluster-signoff  PASS   4683 s  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco-ir-sum       PASS      3 s  PASS ir_sum: both rails within 3.0 %
   ir-sum           PASS     15 s  PASS ir_sum: both rails within 3.0 %
   eco-clock-tree   PASS     39 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.8 worst 33.9 bar 59.0 ps; clk_core FF spread 50.2 worst 31.2 bar 59.0 ps, logs in build/hier_eco/clock
   clock-tree       PASS     39 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.5 worst 33.8 bar 61.0 ps; clk_core FF spread 50.2 worst 31.1 bar 61.0 ps, logs in build/hier/clock
   eco-flat-timing  PASS     66 s  PASS flat_timing  every slack >= 0, setup_wns 118.5, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 128.4, cross_hold 12.2 ps over 4 sessions, logs in build/hier_eco/flat
   flat-timing      PASS     67 s  PASS flat_timing  every slack >= 0, setup_wns 108.2, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 122.5, cross_hold 12.9 ps over 4 sessions, logs in build/hier/flat
   selftests        PASS    407 s  selftest: changed gate caught

3 Figures
=========

The main figures of both levels and both revisions are listed below.
Slacks are the worst over both modes and all corners, and power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Engine, 1.22 ns (S12)
     - Cluster, 1.22 ns (S13)
     - Engine, 1.18 ns (S14)
     - Cluster, 1.18 ns (S15)
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - OPEN on frozen and goals (``tool:`` rows), 27 checks pass
     - OPEN on levels (``tool:`` row), 29 checks pass
   * - setup slack, SS
     - +0.164 ns
     - +0.108 ns
     - +0.124 ns
     - +0.135 ns
   * - hold slack, worst corner
     - +0.0105 ns
     - +0.0092 ns
     - +0.0105 ns
     - +0.0092 ns
   * - static drop, VDD / VSS
     - 0.51% / 0.50%
     - 1.90% / 1.90%
     - 0.52% / 0.51%
     - 1.93% / 1.94%
   * - power on the workload
     - 83.4 mW
     - 367.6 mW
     - 84.8 mW
     - 374.0 mW
   * - lines / branches covered
     - 99.2% / 98.5%
     - 99.3% / 97.9%
     - 99.2% / 98.5%
     - 99.3% / 97.9%
   * - mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - routed cells
     - 39,794
     - 23,693
     - 39,794
     - 23,693
   * - DRC violations beyond stock classes
     - 0
     - 0
     - 0
     - 0

The cluster's setup slack at 1.22 ns is lower than in C12 (+0.152 ns):
its worst path is the carry of a hit counter into its counter memory,
which the rebuilt layout placed longer. At 1.18 ns the ECO sped those
paths up with SLVT swaps, so the 847 MHz cluster reads more slack than
the 820 MHz one. The engine's mutant draw caught 27 of 30 (28 in S08). The
new survivor is address bit 7 of lane 0's signature memory held at 0
(``rtl/common/rxe_sram_256x64.sv``, line 15). Every bench run passed
with it; why no run sees it has not been looked into, and it has no
better test yet.

The drop of both levels summed and the recorded maps are kept in
``runs/S12/ir_sum.txt`` and ``ir_sum_recorded.txt``. The summed drop of
the 820 MHz revision is shown below.

.. code-block:: text

   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               1.896    2.404      3.00  u_engine3, u_engine3  PASS
   VSS       0.503               0.958    1.460      3.00  u_engine3, u_engine3  PASS
   PASS ir_sum: both rails within 3.0 %

4 Own checks
============

Flat timing and the clock arrival across the levels read the sign-off
parasitics of both levels of each revision, at the revision's period.
The bar of the clock arrival check is 5% of the period, 61 ps at
1.22 ns and 59 ps at 1.18 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 820 MHz
     - 847 MHz
   * - flat timing, setup / hold
     - +108.2 ps / +9.2 ps
     - +118.5 ps / +9.2 ps
   * - across an engine port, setup / hold
     - +122.5 ps / +12.9 ps
     - +128.4 ps / +12.2 ps
   * - clock arrival, worst from the mean, SS / FF
     - 33.8 ps / 31.1 ps
     - 33.9 ps / 31.2 ps
   * - summed drop, VDD / VSS
     - 2.40% / 1.46%
     - 2.45% / 1.49%
   * - SLVT share, engine / top
     - 0% / 0%
     - 0% / 0.07% (17 cells)
   * - scan shift, 17 chains
     - pass
     - pass
   * - ECO proof and frozen macros and supply
     -
     - pass at both levels

The reset check, the checker setting test across a core reset, the gated
clock edge check, the DR-26 and DR-27 checks (DR-27 at both periods) and
the known misses (DR-17 alone) run on the RTL, which the ECO does not
change. All self-tests passed in the last step.

5 Release runs
==============

``signoff run --release`` needs the record of a run of its own, so it
followed the run above, in its build folder at commit cb06aa9 (records
only since 63b165d). R03, the engine's, passed 29 checks, and R04, the
cluster's, passed 30 checks, the record among them in both. Their
outputs are kept in ``runs/S12/engine_release_R03.txt`` and
``cluster_release_R04.txt``.

6 Hand-off
==========

``make handoff-check REV=820`` and ``REV=847`` ran in this run's build
folder after it, at commit cb06aa9 (records only since 63b165d). Both
hand-offs were collected with a manifest of every file
(``runs/S12/handoff_manifest_820.tsv`` and ``_847.tsv``). The view check
passed its 5 ps limit on both: the worst difference between the cluster
view's slack and flat timing was 3.26 ps at 820 MHz and 3.25 ps at
847 MHz, both at ``verdict3_action[7]`` (setup at SS, the view
pessimistic). The comparisons are kept in ``runs/S12/view_check_820.txt``
and ``view_check_847.txt``. Its self-test (``make handoff-check-selftest REV=820``), a cluster view
written with a raised late derate, failed by up to 23.67 ps, as it
must.
