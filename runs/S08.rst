.. ======================================================================
.. S08.rst
.. Runs S08 to S11, the release make signoff of both revisions
.. ======================================================================

===========================================================
Runs S08 to S11: Release Sign-off of Both Revisions
===========================================================

1 Run
=====

``make signoff`` ran once from a clean clone of commit 27a8383 with an
empty build folder. Its layout step rebuilt the engine (layout E12) and
the cluster (layout C12) from the RTL to their GDS, then ran the timing
ECO of both levels at 1.18 ns (the rounds of run X02 again, with the same
tables). It then ran a whole sign-off of the engine (S08) and of the
cluster (S09) at 1.22 ns, of the engine after its ECO (S10) and of the
cluster after its ECO (S11) at 1.18 ns, each with ``--record``, and
every check of the project's own for both revisions. Independent steps
ran side by side, eight threads at most each. The run took 158 minutes
(wall). The layouts are the same, byte for byte, as those of runs C12
and X02 built earlier in the working tree.

The cluster's ECO sign-off (S11) was stopped after 11 minutes by the
machine's memory limit: a release run of the cluster, started beside the
make run in another build folder, took the memory that the step needed.
The release run was stopped, and S11 was run again alone in the same
build folder at the same commit with ``make signoff-cluster-eco``,
followed by the three checks that read its results (``eco-ir-sum``,
``eco-flat-timing`` and ``eco-clock-tree-check``). The verdicts of the
make run and of the repeated steps are listed below.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S08/verdicts.txt``, and is shown below.

.. code-block:: text

   layout           PASS   1708 s  SIGNOFF PARTIAL rxe_cluster_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   bumps            PASS     10 s  PASS bumps: the bump files match the floorplan
   reset-check      PASS      1 s  RESET CHECK PASS
   known-misses     PASS      2 s  known misses: DR-17 second trigger inside a repetition run, still missed
   setting-reset    PASS     12 s  SETTING RESET PASS 240 writes
   clock-gate       PASS     16 s  CLOCK GATE CHECK PASS: latency directed
   scan-shift       PASS    109 s  SCAN SHIFT CLUSTER PASS
   engine-eco-signoff PASS   3336 s  SIGNOFF OPEN rxe_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   engine-signoff   PASS   3468 s  SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco-slvt-share   PASS      3 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 23954)
   slvt-share       PASS      3 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 23954)
   utilization      PASS      5 s  PASS utilization  engine utilization 53.94% (target 54% +/- 0.5); channels 9.99 to 10.04 um (at most 12), outline ratio 1.60 (1.5 to 1.7)
   eco-checks       PASS     41 s  PASS eco_frozen_supply: 2 special nets keep all 144295 wires, vias and shapes
   eco-scan-shift   PASS    161 s  SCAN SHIFT CLUSTER PASS
   cluster-eco-signoff FAIL    653 s  PASS  crossings    6 of 6 items passed, 409 s
   ir-records       PASS   1842 s  
   cluster-signoff  PASS   3983 s  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco-ir-sum       FAIL      1 s  FAIL ir_sum: cannot read build/signoff/rxe_cluster_eco/report.json: No such file or directory
   ir-sum           PASS     19 s  PASS ir_sum: both rails within 3.0 %
   clock-tree       PASS     45 s  PASS clock_tree  both corners within the bar: clk_core SS spread 72.1 worst 52.0 bar 61.0 ps; clk_core FF spread 59.0 worst 36.4 bar 61.0 ps, logs in build/hier/clock
   eco-clock-tree   PASS     47 s  PASS clock_tree  both corners within the bar: clk_core SS spread 72.1 worst 52.0 bar 59.0 ps; clk_core FF spread 59.0 worst 36.4 bar 59.0 ps, logs in build/hier_eco/clock
   eco-flat-timing  PASS     84 s  PASS flat_timing  every slack >= 0, setup_wns 118.5, setup_tns 0.0, hold_wns 10.4, hold_tns 0.0, cross_setup 187.0, cross_hold 23.4 ps over 4 sessions, logs in build/hier_eco/flat
   flat-timing      PASS     86 s  PASS flat_timing  every slack >= 0, setup_wns 151.7, setup_tns 0.0, hold_wns 10.4, hold_tns 0.0, cross_setup 209.0, cross_hold 23.4 ps over 4 sessions, logs in build/hier/flat
   selftests        PASS    329 s  selftest: changed gate caught

In the make run, ``eco-flat-timing`` and ``eco-clock-tree`` read the
parasitics that the repeated S11 had already written, and ``eco-ir-sum``
failed for want of S11's report. All three were run again once S11 had
ended, and gave the lines below with the repeated S11.

.. code-block:: text

   cluster-eco-signoff (again)  SIGNOFF OPEN rxe_cluster_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   PASS ir_sum: both rails within 3.0 %
   PASS flat_timing  every slack >= 0, setup_wns 118.5, setup_tns 0.0, hold_wns 10.4, hold_tns 0.0, cross_setup 187.0, cross_hold 23.4 ps over 4 sessions, logs in build/hier_eco/flat
   PASS clock_tree  both corners within the bar: clk_core SS spread 72.1 worst 52.0 bar 59.0 ps; clk_core FF spread 59.0 worst 36.4 bar 59.0 ps, logs in build/hier_eco/clock

3 Figures
=========

The main figures of both levels and both revisions are listed below.
Slacks are the worst over both modes and all corners, and power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Engine, 1.22 ns (S08)
     - Cluster, 1.22 ns (S09)
     - Engine, 1.18 ns (S10)
     - Cluster, 1.18 ns (S11)
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - OPEN on frozen and goals (``tool:`` rows), 27 checks pass
     - OPEN on levels (``tool:`` row), 29 checks pass
   * - setup slack, SS
     - +0.164 ns
     - +0.152 ns
     - +0.124 ns
     - +0.123 ns
   * - hold slack, worst corner
     - +0.0105 ns
     - +0.0104 ns
     - +0.0105 ns
     - +0.0104 ns
   * - static drop, VDD / VSS
     - 0.51% / 0.50%
     - 1.90% / 1.90%
     - 0.52% / 0.51%
     - 1.93% / 1.94%
   * - power on the workload
     - 83.5 mW
     - 367.7 mW
     - 84.9 mW
     - 374.2 mW
   * - lines / branches covered
     - 99.2% / 98.5%
     - 99.3% / 97.9%
     - 99.2% / 98.5%
     - 99.3% / 97.9%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - routed cells
     - 39,794
     - 23,954
     - 39,794
     - 23,954
   * - DRC violations beyond stock classes
     - 0
     - 0
     - 0
     - 0

The drop of both levels summed and the recorded maps are kept in
``runs/S08/ir_sum.txt`` and ``ir_sum_recorded.txt``. The summed drop of
the 820 MHz revision is shown below.

.. code-block:: text

   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               1.897    2.405      3.00  u_engine3, u_engine3  PASS
   VSS       0.503               0.958    1.461      3.00  u_engine3, u_engine3  PASS
   PASS ir_sum: both rails within 3.0 %

4 Own checks
============

Flat timing and the clock arrival across the levels read the sign-off
parasitics of both levels of each revision, at the revision's period.
The bar of the clock arrival check is 5% of the period, 61 ps at
1.22 ns and 59 ps at 1.18 ns. Both revisions share the clock trees, so
the arrivals are the same.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - 820 MHz
     - 847 MHz
   * - flat timing, setup / hold
     - +151.7 ps / +10.4 ps
     - +118.5 ps / +10.4 ps
   * - across an engine port, setup / hold
     - +209.0 ps / +23.4 ps
     - +187.0 ps / +23.4 ps
   * - clock arrival, worst from the mean, SS / FF
     - 52.0 ps / 36.4 ps
     - 52.0 ps / 36.4 ps
   * - summed drop, VDD / VSS
     - 2.41% / 1.46%
     - 2.45% / 1.49%
   * - SLVT share, engine / top
     - 0% / 0%
     - 0% / 0%
   * - scan shift, 17 chains
     - pass
     - pass
   * - ECO proof and frozen macros and supply
     -
     - pass at both levels

The reset check, the checker setting test across a core reset, the gated
clock edge check and the known misses run on the RTL, which the ECO does
not change. In this run the known misses held DR-17 only. The probes of
review findings DR-26 and DR-27 were written after it and are part of
``make known-misses`` from commit fdacad6.

5 Release runs
==============

``signoff run --release`` needs the record of a run of its own, so it
follows the run above. R01, the engine's, ran at commit 516b2ad in the
working tree on layout E12, which equals this run's engine byte for byte,
and passed 29 checks, the record among them. R02, the cluster's, ran in
this run's build folder after it, and passed 30 checks, the record
among them. Their outputs are kept in ``runs/S08/``.

6 Hand-off
==========

``make handoff`` and ``make handoff-check`` ran for both revisions in
this run's build folder. Both hand-offs were collected, with a manifest
of every file. The view check failed on both: the cluster view's slack
differs from flat timing by up to 11.53 ps at ``ingress0_valid`` (setup
at SS, the view pessimistic) against the check's 5 ps limit, and by
5.11 ps on that port's hold at SS, the view optimistic. The views are
written on their own session's extraction, while flat timing reads
sign-off's parasitics. A first 820 MHz check, made before the cluster's
sign-off run had written its parasitics, read the session's extraction
on both sides and still differed by up to 7.71 ps (the same port), so
the extraction explains only part of it. The item is listed in
``signoff/pending``.
