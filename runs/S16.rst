.. ======================================================================
.. S16.rst
.. Runs S16 to S19, the release make signoff of both revisions
.. ======================================================================

===========================================================
Runs S16 to S19: Release Sign-off of Both Revisions
===========================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit b33c533 with an empty
build folder. That commit adds to the release of run S12 one bench case
(signature address lines, verification section 3.3) and the lanes of the
CI target, and changes no input of a layout. The layout step rebuilt the
engine (layout E12) and the cluster (layout C13) from the RTL to their
GDS and ran the timing ECO of both levels at 1.18 ns (run X03, the same
round tables). The DEF and GDS files are the same, byte for byte, as
those of run S12. It then ran a whole sign-off of the engine (S16) and
of the cluster (S17) at 1.22 ns, of the engine after its ECO (S18) and
of the cluster after its ECO (S19) at 1.18 ns, each with ``--record``,
and every check of the project's own for both revisions. Independent
steps ran side by side, eight threads at most each. The run took 155
minutes (wall).

The run did not end clean. Its cluster group ran both cluster sign-offs
beside the five drop analyses of the recorded bump maps, and the
machine (47 GB) ran out of memory 912 s into the group: the kernel
killed the 847 MHz cluster sign-off. Every other step passed, and the
step that sums the 847 MHz drop failed for want of that run's report.
The 847 MHz cluster sign-off (S19) was started again at once, in the
same build folder at the same commit, with ``make signoff-cluster-eco``
beside the still running S17. After it, ``make eco-ir-sum``,
``eco-flat-timing`` and ``eco-clock-tree-check``, which read it, were run
again. The figures of S19 and of those three checks below come from
these second runs. Commit 21c73c8 moves the recorded maps into a group
of their own, which no whole ``make signoff`` has run yet.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S16/verdicts.txt``, and is shown below. A step's PASS means that
its targets ended without error. The sign-off verdict of each level is
the last line of its detail.

.. code-block:: text

   layout           PASS   1963 s  SIGNOFF PARTIAL rxe_cluster_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   bumps            PASS     11 s  PASS bumps: the bump files match the floorplan
   reset-check      PASS      2 s  RESET CHECK PASS
   known-misses     PASS      3 s  known misses: DR-17 second trigger inside a repetition run, still missed
   setting-reset    PASS     13 s  SETTING RESET PASS 240 writes
   clock-gate       PASS     19 s  CLOCK GATE CHECK PASS: latency directed
   scan-shift       PASS    107 s  SCAN SHIFT CLUSTER PASS
   dr-checks        PASS    324 s  847 MHz: DR27 PROBE CLEAN 2476 of 2476 writes performed at 1.180 ns, 951 of them repeated after the release
   engine-signoff   PASS   3230 s  SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   engine-eco-signoff PASS   3279 s  SIGNOFF OPEN rxe_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   eco-slvt-share   PASS      4 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.1% (17 of 23693)
   slvt-share       PASS      4 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 23693)
   utilization      PASS      5 s  PASS utilization  engine utilization 53.94% (target 54% +/- 0.5); channels 9.99 to 10.04 um (at most 12), outline ratio 1.60 (1.5 to 1.7)
   eco-checks       PASS     38 s  PASS eco_frozen_supply: 2 special nets keep all 144295 wires, vias and shapes
   eco-scan-shift   PASS    135 s  SCAN SHIFT CLUSTER PASS
   cluster-eco-signoff FAIL    912 s  PASS  rtl          6 of 6 items passed, 743 s
   ir-records       PASS   1664 s  
   cluster-signoff  PASS   3658 s  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   eco-ir-sum       FAIL      1 s  FAIL ir_sum: cannot read build/signoff/rxe_cluster_eco/report.json: No such file or directory
   ir-sum           PASS     19 s  PASS ir_sum: both rails within 3.0 %
   eco-clock-tree   PASS     48 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.8 worst 33.9 bar 59.0 ps; clk_core FF spread 50.2 worst 31.2 bar 59.0 ps, logs in build/hier_eco/clock
   clock-tree       PASS     49 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.5 worst 33.8 bar 61.0 ps; clk_core FF spread 50.2 worst 31.1 bar 61.0 ps, logs in build/hier/clock
   eco-flat-timing  PASS     84 s  PASS flat_timing  every slack >= 0, setup_wns 118.5, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 128.4, cross_hold 12.2 ps over 4 sessions, logs in build/hier_eco/flat
   flat-timing      PASS     85 s  PASS flat_timing  every slack >= 0, setup_wns 108.2, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 122.5, cross_hold 12.9 ps over 4 sessions, logs in build/hier/flat
   selftests        PASS    391 s  selftest: changed gate caught

3 Figures
=========

The main figures of both levels and both revisions are listed below.
Slacks are the worst over both modes and all corners, and power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Engine, 1.22 ns (S16)
     - Cluster, 1.22 ns (S17)
     - Engine, 1.18 ns (S18)
     - Cluster, 1.18 ns (S19)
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
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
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

Every figure of the table other than the engine's mutants equals that
of runs S12 to S15, as the layouts and the RTL are the same. The engine's
mutant draw, which is the same 30 mutants as in S12, now catches 28: the
survivor of S12 (address bit 7 of lane 0's signature memory held at 0,
``rtl/common/rxe_sram_256x64.sv`` line 15) is caught by the new bench
case, in the ``tables`` run. The two engine survivors left are the length term of the exact
compare (observable only with string lengths that the specification
excludes) and the inverted clock of a gate (shown by
``make clock-gate-check``). The cluster's three survivors are those of
S13.

The drop of both levels summed and the recorded maps are kept in
``runs/S16/ir_sum.txt`` and ``ir_sum_recorded.txt``. The summed drop of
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

The figures of this table equal those of runs S12 to S15. The 847 MHz
column comes from the second run of S19 and the checks run again after
it (``make eco-ir-sum``, ``eco-flat-timing`` and
``eco-clock-tree-check``); in the make run, the last two had already
passed on the parasitics that the second run of S19 had extracted by
then, with the same figures.

The reset check, the checker setting test across a core reset, the gated
clock edge check, the DR-26 and DR-27 checks (DR-27 at both periods) and
the known misses (DR-17 alone) run on the RTL, which the ECO does not
change. All self-tests passed in the last step.

5 Release runs
==============

``signoff run --release`` needs the record of a run of its own. The
figures that S16 and S17 recorded equal those already in
``runs/signoff.csv``, so the release runs R05 (engine) and R06 (cluster)
started once S17 had ended, from a clone of commit 21c73c8 on the same
build folder, beside the second run of S19. R05 passed 29 checks and
R06 passed 30 checks, the record among them in both. Their outputs are
kept in ``runs/S16/engine_release_R05.txt`` and
``cluster_release_R06.txt``.

6 Hand-off
==========

``make handoff-check REV=820`` and ``REV=847`` ran in this run's build
folder at commit b33c533, after S17 and beside the second run of S19
(whose extracted parasitics they read). Both hand-offs were collected
with a manifest of every file (``runs/S16/handoff_manifest_820.tsv`` and
``_847.tsv``). The view check passed its 5 ps limit on both: the worst
difference between the cluster view's slack and flat timing was
3.26 ps at 820 MHz and 3.25 ps at 847 MHz. The comparisons are kept in
``runs/S16/view_check_820.txt`` and ``view_check_847.txt``. Its
self-test (``make handoff-check-selftest REV=820``), a cluster view
written with a raised late derate, failed by up to 23.86 ps, as it
must.
