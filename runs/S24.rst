.. ======================================================================
.. S24.rst
.. Runs S24 to S27, release 1.1 sign-off of both revisions
.. ======================================================================

===========================================================
Runs S24 to S27: Release 1.1 Sign-off of Both Revisions
===========================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit 7919605 with an empty
build folder and an empty ``HOME``. Since run S20 (commit 460b772) that
commit changes the engine's ECO configuration (the frozen check starts
from the frozen routed netlist and keeps ports, netlist, clock tree and
logic, and the change goal leaves out the moved cells, which a netlist
start does not count), requires the ECO DEF to equal the frozen DEF while
that start is a netlist, empties the pending list, and adds the proof of
cluster mutant 22 to the engine group. It changes no input of a layout or
bench. The layout step rebuilt the engine (layout E12) and the cluster
(layout C13) from the RTL to their GDS and ran the timing ECO of both
levels at 1.18 ns (run X03, the same round tables). The GDS files of all
four layouts have the checksums of the release 1.0 manifests. The run
then made a whole sign-off of the engine (S24) and of the cluster (S25)
at 1.22 ns, of the engine after its ECO (S26) and of the cluster after
its ECO (S27) at 1.18 ns, each with ``--record``, and every check of the
project's own. Independent steps ran side by side, eight threads at most
each, and no other run shared the machine with the two cluster
sign-offs.

The run ended with exit status 0 after 10,658 s (178 minutes, wall),
every step of its verdict table PASS, and no step run again. The two
engine release runs started beside the cluster's ECO sign-off and the
drop analyses (section 5), and no other whole run shared the machine with
the two cluster sign-offs. Free memory, logged every 20 s, was at
least 13.2 GB of 47 GB during the cluster group, and fell to 7.4 GB
during the drop analyses, with both engine release runs and the hand-off
sessions beside them.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S24/verdicts.txt``, and is shown below without its detail column.
A step's PASS means that its targets ended without error. The sign-off
verdict of each level is the last line of its detail.

.. code-block:: text

   layout              PASS   1833 s
   bumps               PASS     10 s
   reset-check         PASS      2 s
   known-misses        PASS      3 s  DR-17, still missed
   setting-reset       PASS     13 s
   clock-gate          PASS     18 s
   scan-shift          PASS    113 s
   dr-checks           PASS    349 s
   queue-proof         PASS    608 s
   engine-signoff      PASS   3062 s  SIGNOFF PASS rxe_engine: 28 passed
   engine-eco-signoff  PASS   3084 s  SIGNOFF PASS rxe_engine_eco: 29 passed
   slvt-share          PASS      2 s
   eco-slvt-share      PASS      2 s
   utilization         PASS      3 s
   eco-checks          PASS     28 s
   eco-scan-shift      PASS     91 s
   cluster-signoff     PASS   3753 s  SIGNOFF PASS rxe_cluster: 29 passed
   cluster-eco-signoff PASS   3808 s  SIGNOFF PASS rxe_cluster_eco: 30 passed
   ir-records          PASS   1427 s
   eco-ir-sum          PASS      7 s
   ir-sum              PASS     24 s
   clock-tree          PASS     64 s
   eco-clock-tree      PASS     66 s
   eco-flat-timing     PASS    109 s
   flat-timing         PASS    109 s
   selftests           PASS    496 s

The sign-off outputs of the four runs are kept in
``runs/S24/engine-signoff.txt``, ``cluster-signoff.txt``,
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
     - Engine, 1.22 ns (S24)
     - Cluster, 1.22 ns (S25)
     - Engine, 1.18 ns (S26)
     - Cluster, 1.18 ns (S27)
   * - verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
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
   * - frozen check
     - none
     - none
     - from the frozen netlist: ports, netlist, clock tree, logic; 0 cells
       added, removed or resized
     - from the frozen DEF: ports, pins, pin order, outline, logic; 24
       cells resized, none moved
   * - ECO change goal
     -
     -
     - 0% (at most 3%)
     - 0.10% (at most 3%)

Every figure of the table equals that of runs S20 to S23, as the layouts,
the RTL and the bench are the same. ``runs/signoff.csv``, which the four
runs renewed, gained one figure (``eco_changes_pct`` of the engine's ECO
run, 0) and no other figure changed. The mutant survivors are those of
S20 and S21: the engine's length term of the exact compare and inverted
gate clock, and the cluster's inverted gate clock, read data on a write
acknowledge and queue mutant 22, which the ``queue-proof`` step proved
equal to the design (14,489 points proved, 0 unproven; its self-test
failed as it must).

The summed drop of both levels is shown below for each revision (files
``runs/S24/ir_sum.txt`` and ``eco_ir_sum.txt``). The recorded maps are
kept in ``runs/S24/ir_sum_recorded.txt`` and equal those of S20.

.. code-block:: text

   820 MHz
   rail   engine %  top over engines %    sum %  budget %
   VDD       0.509               1.896    2.404      3.00  PASS
   VSS       0.503               0.958    1.460      3.00  PASS
   847 MHz
   VDD       0.520               1.928    2.448      3.00  PASS
   VSS       0.514               0.974    1.488      3.00  PASS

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
   * - ECO proof, frozen macros and supply
     -
     - pass at both levels
   * - engine ECO DEF equal to the frozen DEF
     -
     - pass, sha256 b507bb8c6aaa4cce

The ECO checks' lines are kept in ``runs/S24/eco_checks.txt`` and the
proof of queue mutant 22 in ``queue_proof.txt``. The reset check, the
checker setting test across a core reset, the gated clock edge check, the
DR-26 and DR-27 checks (DR-27 at both periods) and the known misses
(DR-17 alone) run on the RTL, which the ECO does not change. All
self-tests passed in the last step, the new case of the ECO self-test
among them (a flip-flop moved by 216 units while the sign-off starts
from the netlist: ``eco_frozen_layout`` FAIL, macros and supply PASS).

5 Release runs
==============

``signoff run --release`` ran at all four levels in the make run's clone
(commit 7919605) and build folder, each with its own output folder and
the record check against ``runs/signoff.csv`` as the make run renewed it.
The engine runs used four threads each, R09 (820 MHz) from 18:28,
beside the end of the cluster's ECO sign-off, and R11 (847 MHz) from
18:36, beside the drop analyses. The cluster runs used eight threads,
R10 (820 MHz) from the end of the make run and R12 (847 MHz) from the
end of R09. Three release runs therefore ran at once from 19:04 to
20:08 (two engine runs and one cluster run), and two cluster runs never
did. Free memory stayed above 15.6 GB. The results are listed below, and each run's output is
kept in ``runs/S24/`` under its name.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 16 18

   * - Run
     - Level
     - Verdict
     - Record check
     - Time
   * - R09
     - engine, 1.22 ns
     - PASS, 29 checks
     - 21 of 21
     - 5,338 s
   * - R10
     - cluster, 1.22 ns
     - PASS, 30 checks
     - 23 of 23
     - 4,391 s
   * - R11
     - engine after its ECO, 1.18 ns
     - PASS, 30 checks
     - 22 of 22
     - 5,471 s
   * - R12
     - cluster after its ECO, 1.18 ns
     - PASS, 31 checks
     - 24 of 24
     - 4,087 s

The engine's ECO release run judged the frozen check from the frozen
routed netlist (4 of 4 items) and the change goal (0%), as S26 did. A
netlist start gives no count of moved cells. The engine's moves are
counted by the ECO round's changes report (0 moved, in
``runs/S24/engine_eco_rounds.txt``) and by the comparison of the ECO DEF
with the frozen DEF, which are equal byte for byte.

6 Hand-off
==========

The hand-offs were built and checked at commit f624263, which extends
``make handoff-check`` to the engine's view and times the engine's
hand-off views on the sign-off parasitics; it changes no layout, bench
or sign-off input. They ran in a second clone, on a copy of this run's
build folder (every layout, the ECO stages and the four sign-off runs'
reports and parasitics), so that the release runs could go on beside
them. ``make handoff``, ``make handoff-check`` and ``make
handoff-check-selftest`` passed for ``REV=820`` and ``REV=847``, one after
the other. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View against flat timing, worst difference (limit 5 ps)
     - 820 MHz
     - 847 MHz
   * - cluster, 12 checks
     - 3.26 ps
     - 3.25 ps
   * - engine, 28 checks
     - 3.65 ps
     - 3.65 ps
   * - self-test, cluster view from a raised derate
     - FAIL, 23.86 ps
     - FAIL, 23.86 ps
   * - self-test, engine view from a raised derate
     - FAIL, 11.53 ps
     - FAIL, 11.53 ps

The manifests (``runs/S24/handoff_manifest_820.tsv`` and ``_847.tsv``)
give every file's checksum. Against release 1.0 (S20) the GDS, LEF,
netlists, SDC and the cluster's Liberty are unchanged. The engine's three
Liberty files changed, as they are now timed on the sign-off
parasitics, and are the same at both revisions. The SPEF files differ
only in their ``*DATE`` line, and the three SPEF files of a level are
one extraction under three names (one set of RC rules). The 847 MHz
hand-off's ``eco/rules.mk`` is the one of this release. The comparisons
are kept in ``runs/S24/view_check_820.txt``, ``view_check_847.txt``,
``view_check_engine_820.txt`` and ``view_check_engine_847.txt``, and the
self-tests' tables in ``handoff_selftest_820.txt`` and ``_847.txt``.

7 Not checked
=============

- The hand-offs were checked at commit f624263, not at the make run's
  commit, and on a copy of its build folder.
- The cluster was built and signed off on engine views timed on the
  layout flow's own extraction, which differ from flat timing by up to
  13.1 ps at ``payload_ready`` (integration notes, section 8). Flat
  timing across both levels judges the paths through the engine ports.

