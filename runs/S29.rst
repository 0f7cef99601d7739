.. ======================================================================
.. S29.rst
.. Runs S29 to S32, release 1.2 sign-off of both revisions
.. ======================================================================

===========================================================
Runs S29 to S32: Release 1.2 Sign-off of Both Revisions
===========================================================

1 Run
=====

The build folder was empty at the start of the session. The layout step
of ``make signoff`` (``engine-gds engine-views cluster-final cluster-gds
engine-eco engine-eco-views cluster-eco``) ran first at commit f67efa0 and
rebuilt the engine (layout E13) and the cluster (layout C14) from the RTL
to their GDS, and the timing ECO of both levels at 1.18 ns (run X04,
the same round tables: engine unchanged, top 98 cells added, 215 resized
and 14 moved). The commits up to ed2e181 change the bench, the ECO
self-tests, the queue mutant patches and documents, and no input of a
layout, so ``make signoff`` at commit ed2e181 found every layout stage up
to date by its content stamps (layout step 4 s) and then made a whole
sign-off of the engine (S29) and of the cluster (S30) at 1.22 ns, of the
engine after its ECO (S31) and of the cluster after its ECO (S32) at
1.18 ns, each with ``--record``, and every check of the project's own.
Independent steps ran side by side, eight threads at most each.

The run ended after 97 minutes (wall) with every step PASS except
``utilization``, which fails on the engine utilization listed in
``signoff/pending``, so the make run's exit status was 2. No step was
run again.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S29/verdicts.txt``, and is shown below without its detail column.

.. code-block:: text

   layout              PASS      4 s
   bumps               PASS      3 s
   reset-check         PASS      1 s
   retrigger           PASS      2 s  RETRIGGER PASS 24 packets
   setting-reset       PASS      5 s
   clock-gate          PASS     19 s
   scan-shift          PASS     71 s
   dr-checks           PASS    140 s
   queue-proof         PASS    274 s
   engine-signoff      PASS   1839 s  SIGNOFF PASS rxe_engine: 28 passed
   engine-eco-signoff  PASS   1845 s  SIGNOFF PASS rxe_engine_eco: 29 passed
   slvt-share          PASS      1 s
   eco-slvt-share      PASS      1 s
   utilization         FAIL      1 s  engine utilization 60.79% (target 54% +/- 0.5)
   eco-checks          PASS      9 s
   eco-scan-shift      PASS     65 s
   cluster-signoff     PASS   2162 s  SIGNOFF PASS rxe_cluster: 29 passed
   cluster-eco-signoff PASS   2182 s  SIGNOFF PASS rxe_cluster_eco: 30 passed
   ir-records          PASS    667 s
   eco-ir-sum          PASS      2 s
   ir-sum              PASS     10 s
   clock-tree          PASS     27 s
   eco-clock-tree      PASS     28 s
   eco-flat-timing     PASS     46 s
   flat-timing         PASS     46 s
   selftests           PASS    254 s

The sign-off outputs of the four runs are kept in
``runs/S29/engine-signoff.txt``, ``cluster-signoff.txt``,
``engine-eco-signoff.txt`` and ``cluster-eco-signoff.txt``.

3 Figures
=========

The main figures of both levels and both revisions are listed below.
Slacks are the worst over both modes and all corners, and power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Engine, 1.22 ns (S29)
     - Cluster, 1.22 ns (S30)
     - Engine, 1.18 ns (S31)
     - Cluster, 1.18 ns (S32)
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - setup slack, SS
     - +0.158 ns
     - +0.106 ns
     - +0.118 ns
     - +0.182 ns
   * - hold slack, worst corner
     - +0.0102 ns
     - +0.0113 ns
     - +0.0102 ns
     - +0.0112 ns
   * - static drop, VDD / VSS
     - 0.51% / 0.50%
     - 1.91% / 1.87%
     - 0.52% / 0.51%
     - 1.94% / 1.91%
   * - power on the workload
     - 84.1 mW
     - 370.4 mW
     - 85.5 mW
     - 376.8 mW
   * - lines / branches covered
     - 99.2% / 98.0%
     - 99.3% / 97.7%
     - 99.2% / 98.0%
     - 99.3% / 97.7%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - synthesized / routed cells
     - 38,651 / 53,903
     - 16,099 / 24,409
     - 38,651 / 53,903
     - 16,099 / 24,507
   * - frozen check
     - none
     - none
     - from the frozen netlist: ports, netlist, clock tree, logic; 0
       changes
     - from the frozen DEF: ports, pins, pin order, outline, logic; 0
       changes
   * - ECO change goal
     -
     -
     - 0% (at most 3%)
     - 1.34% (at most 3%)

The bench's sign-off runs took 51 to 54 s in all in these four runs (56
to 59 s in the function lanes of CI, beside the layout), over the 40 s
above which the sign-off command notes that gate simulation and mutants
slow down; both passed. The mutant survivors of the draw at 30 (engine 2, 5, 6 and 22;
cluster 8, 9, 23 and 26) and of the control draws (engine 104, cluster
94) are those that the function lanes of CI drew on the same RTL and
bench. The verification plan, section 7, says why each of the eight
survives. The ``queue-proof`` step proved cluster mutant 23 equal to the
event queue (14,858 points proved, 0 unproven) and its self-test failed
as it must (``runs/S29/queue_proof.txt``).

The summed drop of both levels is shown below for each revision (files
``runs/S29/ir_sum.txt`` and ``eco_ir_sum.txt``). The recorded maps are
kept in ``runs/S29/ir_sum_recorded.txt``.

.. code-block:: text

   820 MHz
   rail   engine %  top over engines %    sum %  budget %
   VDD       0.508               1.912    2.420      3.00  PASS
   VSS       0.503               0.966    1.468      3.00  PASS
   847 MHz
   VDD       0.520               1.944    2.464      3.00  PASS
   VSS       0.514               0.982    1.496      3.00  PASS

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
     - +106.0 ps / +10.1 ps
     - +116.2 ps / +10.1 ps
   * - across an engine port, setup / hold
     - +182.6 ps / +28.3 ps
     - +184.7 ps / +28.9 ps
   * - clock arrival, worst from the mean, SS / FF
     - 49.6 ps / 52.0 ps
     - 49.1 ps / 51.6 ps
   * - summed drop, VDD / VSS
     - 2.42% / 1.47%
     - 2.46% / 1.50%
   * - SLVT share, engine / top
     - 0% / 0%
     - 0% / 1.0% (239 cells)
   * - engine utilization at placement
     - 60.79%, FAIL (54% +/- 0.5), listed in ``signoff/pending``
     -
   * - scan shift, 17 chains
     - pass
     - pass
   * - ECO proof, frozen macros and supply
     -
     - pass at both levels
   * - engine ECO DEF equal to the frozen DEF
     -
     - pass, sha256 26ead954430e225f

Flat timing and the clock arrival are kept in ``runs/S29/flat_timing.txt``,
``clock_tree.txt`` and their ``eco_`` copies. The worst port register of
the clock arrival check is the top's ``u_verdict_spine.verdict_flow[63]``,
49.6 ps from the mean at SS; the top's registers arrive 26 ps after the
engines' on average (C13 read 33.8 ps at the same place). The ECO checks'
lines are kept in ``runs/S29/eco_checks.txt`` and the round tables in
``engine_eco_rounds.txt`` and ``cluster_eco_rounds.txt``. The reset check,
the retrigger test, the checker setting test across a core reset, the
gated clock edge check and the DR-26 and DR-27 checks (DR-27 at both
periods) run on the RTL, which the ECO does not change. All self-tests
passed in the last step, among them the ECO equivalence self-tests,
whose changed gate now turns the inverter that drives ``verdict_valid``
(``verdict0_valid`` at the cluster) into a buffer.

5 Release runs
==============

``signoff run --release`` ran at all four levels after the make run, in
its build folder at commit 230473b (records and documents since ed2e181),
each with its own output folder and the record check against
``runs/signoff.csv`` as the make run renewed it. The engine runs, R13
(820 MHz) and R15 (847 MHz), used six threads each and ran side by side
with the hand-off assembly and its checks. The cluster runs, R14 (820 MHz)
and R16 (847 MHz, with the ECO engine's own power), used six threads each
and ran side by side with a run of the CI command on a clean clone. Each
run's output is kept in ``runs/S29/`` under its name.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 16 18

   * - Run
     - Level
     - Verdict
     - Record check
     - Time
   * - R13
     - engine, 1.22 ns
     - PASS, 29 checks
     - 21 of 21
     - 2,110 s
   * - R14
     - cluster, 1.22 ns
     - PASS, 30 checks
     - 23 of 23
     - 2,760 s
   * - R15
     - engine after its ECO, 1.18 ns
     - PASS, 30 checks
     - 22 of 22
     - 2,136 s
   * - R16
     - cluster after its ECO, 1.18 ns
     - PASS, 31 checks
     - 24 of 24
     - 2,755 s

6 Hand-off
==========

``make handoff-check REV=820`` and ``REV=847`` assembled both hand-offs
from this build (the 820 MHz one at commit 1665af5 and the 847 MHz one at
230473b, whose differences from ed2e181 are records and documents) and
compared each level's view with flat timing on the handed-off netlists and
parasitics, within 5 ps. ``make handoff-check-selftest`` then wrote each
level's view from a shifted SDC and had to see the check fail.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 820 MHz
     - 847 MHz
   * - cluster, 12 checks
     - 3.17 ps
     - 3.17 ps
   * - engine, 28 checks
     - 4.31 ps
     - 4.31 ps
   * - self-test, cluster view from the shifted SDC
     - FAIL, 23.21 ps
     - FAIL, 23.21 ps
   * - self-test, engine view from the shifted SDC
     - FAIL, 14.76 ps
     - FAIL, 14.76 ps

The manifests (``runs/S29/handoff_manifest_820.tsv`` and ``_847.tsv``)
give every file's checksum and the stage that made it. The comparisons are
kept in ``runs/S29/view_check_820.txt``, ``view_check_847.txt``,
``view_check_engine_820.txt`` and ``view_check_engine_847.txt``, and the
self-tests' tables in ``handoff_selftest_820.txt`` and ``_847.txt``.

7 Not checked
=============

- The engine utilization target (54% +/- 0.5 at placement) is missed at
  60.79% and listed in ``signoff/pending``; one layout run was made with
  this RTL, and the area analysis in that row shows that the frozen
  outline cannot meet it without cutting function.
- The cluster was built and signed off on engine views timed on the
  layout flow's own extraction. On E13 those views were not compared with
  flat timing; flat timing across both levels judges the paths through
  the engine ports and passes (section 4).
- The router's coupling term was studied on C13 only (run T01), not on
  C14.
