.. ======================================================================
.. S33.rst
.. Runs S33 to S36, release 1.3 sign-off of both revisions
.. ======================================================================

===========================================================
Runs S33 to S36: Release 1.3 Sign-off of Both Revisions
===========================================================

1 Runs
======

The build folder was empty at the start of the session. At commit 9bd8c25
the layout step of ``make signoff`` (``engine-gds engine-views
cluster-final cluster-gds engine-eco engine-eco-views cluster-eco``)
rebuilt the engine (layout E16) and the cluster (layout C15) from the RTL
of 31632d4 to their GDS, and made the timing ECO of both levels at 1.18 ns
(run X05). The ECO round found no setup or hold miss at either level and
changed no cell: the engine read +49.6 ps of setup and +24.5 ps of hold at
SS by the flow, the cluster +14.5 ps and +35.7 ps.

``make signoff`` at commit 884e322 then found every layout stage up to
date by its content stamps (layout step 9 s) and ran the project's own
checks and the four sign-off runs. Its verdicts are kept in
``runs/S33/verdicts_first.txt``. Every own check passed except
``utilization`` (the engine at 74.47%, listed in ``signoff/pending``). Both
engine runs failed on two checks:

- ``mutants``: the bench of that commit caught 23 of the engine's 30
  mutants, against the bar of 26.
- ``gatesim``: on the routed engine, whose 81,408 cells simulate about
  seven times slower than the synthesized netlist (``directed`` in 366 s
  against 50 s), every ``latency`` run (three seeds and all ones) passed
  the 20-minute time-out with no verdict, so the other runs of the routed
  netlist were not made. The synthesized netlist passed all its runs.

The cluster runs were stopped at that point, since their ``levels`` check
needs the engine runs to pass. The bench then gained the cases of
verification section 3.8 on trigger marks 256 bytes apart, broken runs and
queued alert flows (commit 161dee1), and the engine configurations took a
patience of 2 (commit 0288798), which doubles the time-outs. On the same
layouts, the four sign-off runs were then made again by ``make
signoff-engine``, ``make signoff-engine-eco``, ``make signoff-cluster`` and
the command of ``make signoff-cluster-eco``, each with ``--record``, side
by side. The cluster's 847 MHz run took the engine's power from the file
that the first engine ECO run had written (87.21 mW, the same layout and
workload run).

2 Results
=========

The outcomes are listed below. The logs of the runs are kept in
``runs/S33/``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Run
     - Level
     - Outcome
   * - S33
     - engine, 1.22 ns
     - SIGNOFF PASS (27 checks): setup +0.184 ns, hold +0.0075 ns, drop
       0.51%, power 85.8 mW, coverage 99.4% and 98.4%, mutants 26 of 30
       (87%) and 20 of 20 in control logic, gate simulation 24 of 24
   * - S34
     - cluster, 1.22 ns
     - SIGNOFF FAIL: 25 checks pass (setup +0.133 ns, hold +0.0152 ns,
       mutants 27 of 30 (90%) and 19 of 20, gate simulation 24 of 24,
       drc, lvs); power, ir and levels read the engine's report and
       reached it while S33 was still running. Run again alone after S33 (``--only power,ir,levels``): power passed; ir (worst rail 1.95%, bar 2.0%) and levels passed too. Every check of the cluster at 1.22 ns has thus passed, but in two runs and not in one whole run, so it is not signed off.
   * - S35
     - engine after its ECO, 1.18 ns
     - stopped after 13 checks had passed, for lack of session time; the
       first make run's ECO run had passed all but mutants and gate
       simulation, with setup +0.144 ns and hold +0.0075 ns
   * - S36
     - cluster after its ECO, 1.18 ns
     - stopped after 4 checks had passed

On the same layouts ``make flat-timing`` passed (setup +110.0 ps, hold
+7.5 ps, across an engine port +110.0 ps and +35.7 ps, four sessions) and
``make clock-tree-check`` passed (39.4 ps from the mean at SS and 30.9 ps
at FF, bar 61 ps). ``make ir-sum``, ``make ir-records``, the 847 MHz checks
that read the ECO sign-off runs, the self-tests of the hierarchy checks
and ``signoff run --release`` were not run.

3 Findings
==========

The routed engine of this RTL simulates about seven times slower than
its synthesized netlist, so the gate simulation of the bench's longer runs
needs the patience of 2; at the default the check cannot finish. The
cluster's mutant draw on the present RTL (S34) left survivors 8, 9, 27 and
94 (listed in ``runs/S33/cluster-signoff.txt``), which the verification
plan, section 7, does not yet list with their reasons. The four
sign-off runs side by side on 15 cores took 90 to 120 minutes each, three
times the runs of record S29, and a whole ``make signoff`` now takes longer
than the rest of a session once the layouts and the bench are settled.

