.. ======================================================================
.. S20.rst
.. Runs S20 to S23, the release make signoff of both revisions
.. ======================================================================

===========================================================
Runs S20 to S23: Release Sign-off of Both Revisions
===========================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit 460b772 with an empty
build folder and an empty ``HOME``. Since run S16 (commit b33c533) that
commit changes the order of the make target's groups (the five drop
analyses of the recorded bump maps run in a group of their own, after
both cluster sign-offs) and adds records and documents; it changes no
input of a layout, bench or check. The layout step rebuilt the engine
(layout E12) and the cluster (layout C13) from the RTL to their GDS and
ran the timing ECO of both levels at 1.18 ns (run X03, the same round
tables). The DEF and GDS files of all four layouts are the same, byte
for byte, as those of run S16. It then ran a whole sign-off of the
engine (S20) and of the cluster (S21) at 1.22 ns, of the engine after
its ECO (S22) and of the cluster after its ECO (S23) at 1.18 ns, each
with ``--record``, and every check of the project's own. Independent
steps ran side by side, eight threads at most each.

The run ended with exit status 0 after 10,790 s (180 minutes, wall),
every step of its verdict table PASS, and no step run again. It did not
have the machine to itself: a release run of the engine started beside
the cluster group at 10:52 and was stopped 26 minutes later by a memory
watch when free memory fell to 2 GB (both cluster sign-offs were then at
their peak, and neither was disturbed); the engine's release run R07
started again beside the drop analyses, and the cluster's release run
R08 beside the last group (section 5).

The three ``tool:`` rows of the pending list were tried again with
sign-off 1.6d. In S22 the frozen check, whose start is the frozen
routed DEF, stopped again with "frozen.start is the final layout
itself". A copy of the engine's ECO configuration with the frozen
routed database (``.odb``) as start, run with ``--only frozen`` in its
own output folder beside R07, stopped again on the database's schema
(0.139 against the check's 0.129). Both rows and the cluster's levels
row that follows from them stay.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S20/verdicts.txt``, and is shown below. A step's PASS means that
its targets ended without error. The sign-off verdict of each level is
the last line of its detail.

.. code-block:: text

   layout           PASS   1807 s  SIGNOFF PARTIAL rxe_cluster_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   bumps            PASS      6 s  PASS bumps: the bump files match the floorplan
   reset-check      PASS      2 s  RESET CHECK PASS
   known-misses     PASS      2 s  known misses: DR-17 second trigger inside a repetition run, still missed
   setting-reset    PASS     11 s  SETTING RESET PASS 240 writes
   clock-gate       PASS     12 s  CLOCK GATE CHECK PASS: latency directed
   scan-shift       PASS     81 s  SCAN SHIFT CLUSTER PASS
   dr-checks        PASS    280 s  847 MHz: DR27 PROBE CLEAN 2476 of 2476 writes performed at 1.180 ns, 951 of them repeated after the release
   engine-signoff   PASS   3020 s  SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   engine-eco-signoff PASS   3138 s  SIGNOFF OPEN rxe_engine_eco (not signed off): 27 passed; open: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record
   slvt-share       PASS      2 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 23693)
   eco-slvt-share   PASS      2 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.1% (17 of 23693)
   utilization      PASS      4 s  PASS utilization  engine utilization 53.94% (target 54% +/- 0.5); channels 9.99 to 10.04 um (at most 12), outline ratio 1.60 (1.5 to 1.7)
   eco-checks       PASS     33 s  PASS eco_frozen_supply: 2 special nets keep all 144295 wires, vias and shapes
   eco-scan-shift   PASS     92 s  SCAN SHIFT CLUSTER PASS
   cluster-signoff  PASS   3984 s  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   cluster-eco-signoff PASS   4056 s  SIGNOFF OPEN rxe_cluster_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   ir-records       PASS   1310 s  
   eco-ir-sum       PASS      5 s  PASS ir_sum: both rails within 3.0 %
   ir-sum           PASS     22 s  PASS ir_sum: both rails within 3.0 %
   clock-tree       PASS     57 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.5 worst 33.8 bar 61.0 ps; clk_core FF spread 50.2 worst 31.1 bar 61.0 ps, logs in build/hier/clock
   eco-clock-tree   PASS     57 s  PASS clock_tree  both corners within the bar: clk_core SS spread 51.8 worst 33.9 bar 59.0 ps; clk_core FF spread 50.2 worst 31.2 bar 59.0 ps, logs in build/hier_eco/clock
   flat-timing      PASS     93 s  PASS flat_timing  every slack >= 0, setup_wns 108.2, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 122.5, cross_hold 12.9 ps over 4 sessions, logs in build/hier/flat
   eco-flat-timing  PASS     95 s  PASS flat_timing  every slack >= 0, setup_wns 118.5, setup_tns 0.0, hold_wns 9.2, hold_tns 0.0, cross_setup 128.4, cross_hold 12.2 ps over 4 sessions, logs in build/hier_eco/flat
   selftests        PASS    471 s  selftest: changed gate caught

3 Figures
=========

The main figures of both levels and both revisions are listed below.
Slacks are the worst over both modes and all corners, and power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Engine, 1.22 ns (S20)
     - Cluster, 1.22 ns (S21)
     - Engine, 1.18 ns (S22)
     - Cluster, 1.18 ns (S23)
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

Every figure of the table equals that of runs S16 to S19, as the
layouts, the RTL and the bench are the same; ``runs/signoff.csv``, which
the four runs renewed, did not change. The engine's two survivors are
the length term of the exact compare (observable only with string
lengths that the specification excludes) and the inverted clock of a
gate (shown by ``make clock-gate-check``). The cluster's three
survivors are those of S13.

The drop of both levels summed and the recorded maps are kept in
``runs/S20/ir_sum.txt`` and ``ir_sum_recorded.txt``. The summed drop of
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

The figures of this table equal those of runs S16 to S19. Every one of
them comes from this make run; no check was run again.

The reset check, the checker setting test across a core reset, the gated
clock edge check, the DR-26 and DR-27 checks (DR-27 at both periods) and
the known misses (DR-17 alone) run on the RTL, which the ECO does not
change. All self-tests passed in the last step.

5 Release runs
==============

``signoff run --release`` needs the record of a run of its own. The
figures that S20 and S21 recorded equal those already in
``runs/signoff.csv``, so the release runs ran in the make run's clone
(commit 460b772) and build folder, each with its own output folder:
R07 (engine, four threads) from the start of the drop analyses, and
R08 (cluster, eight threads) from the start of the last group. A first
start of R07 beside the cluster group was stopped by the memory watch
(section 1) and is not counted. R07 passed
29 checks in 4,686 s and R08 passed 30 checks in 3,336 s, the record
check among them in both (21 and 23 figures against
``runs/signoff.csv``). Their outputs are
kept in ``runs/S20/engine_release_R07.txt`` and
``cluster_release_R08.txt``.

6 Hand-off
==========

``make handoff-check REV=820`` and ``REV=847`` ran in this run's build
folder at commit 460b772 after the make run, one after the other, beside
R07 and R08. Both hand-offs were collected with a manifest of every file
(``runs/S20/handoff_manifest_820.tsv`` and ``_847.tsv``). The view
check passed its 5 ps limit on both: the worst difference between the
cluster view's slack and flat timing was 3.26 ps at 820 MHz and 3.25 ps
at 847 MHz, as in S16 (12 comparisons each). Every file of both manifests has the
checksum that it had in S16, except the SPEF files, which differ from
those of S16 only in their ``*DATE`` line.
The comparisons are kept in ``runs/S20/view_check_820.txt`` and
``view_check_847.txt``. Its
self-test (``make handoff-check-selftest REV=820``), a cluster view
written with a raised late derate, failed by up to 23.86 ps, as it
must.
