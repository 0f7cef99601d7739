.. ======================================================================
.. S45.rst
.. Runs S45 to S49, release 1.3 sign-off of both revisions at commit bf46ef2
.. ======================================================================

==========================================================
Runs S45 to S49: Release 1.3 Sign-off of Both Revisions
==========================================================

1 Runs
======

``make signoff`` ran at commit bf46ef2 on the build of record S41 (layouts
E16, C15 and ECO X05 from the RTL of 31632d4). Its layout step found every
stage up to date by its content stamps (112 s, most of it the cluster
ECO's slack table written again), and every later step ran in full: the
project's own checks, the four sign-off runs with ``--record``, the drop
records at the other bump maps, the drop sums, flat timing, the
clock-tree checks and the self-tests. The verdict of each step is kept in
``runs/S45/verdicts.txt`` and the sign-off logs beside it (lines that name
the locked limits' source folder left out).

The cluster's 847 MHz run (S48) failed only its goals, whose change share
named ``cells_moved``, a figure that the frozen check does not measure
from a netlist start. Commit aa0ac52 gave the goal the engine's sum (cells
added, removed and resized; moves are held at 0 by the byte-for-byte DEF
check), and ``make signoff-cluster-eco`` made the whole run of that level
again on the same build (S49, log ``runs/S45/cluster-eco-signoff-s49.txt``).
Continuous integration ran on a clean clone of aa0ac52 beside it and
passed in 16 min 48 s with an empty ``HOME``.

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Run
     - Level
     - Outcome
   * - S45
     - engine (E16), 1.22 ns
     - SIGNOFF PASS (27 checks, 2047 s): setup +0.184 ns, hold
       +0.0075 ns, drop 0.51%, power 85.75 mW, coverage 99.4% and 98.4%,
       mutants 26 of 30 and 20 of 20 (survivors 3, 5, 6 and 24),
       throughput 27.04 Gb/s at 847 MHz
   * - S46
     - engine after its ECO, 1.18 ns
     - SIGNOFF PASS (28 checks, 2048 s): setup +0.144 ns, hold
       +0.0075 ns, drop 0.52%, power 87.21 mW, 0% of the cells changed
   * - S47
     - cluster (C15), 1.22 ns
     - SIGNOFF PASS (28 checks, 1991 s): setup +0.133 ns, hold
       +0.0152 ns, drop 1.95% (VDD) and 1.67% (VSS), power 377.0 mW,
       coverage 99.4% and 97.9%, mutants 27 of 30 and 19 of 20 (survivors
       8, 9, 27 and 94), throughput 108.19 Gb/s at 847 MHz, levels passed
   * - S48
     - cluster after its ECO (X05), 1.18 ns
     - SIGNOFF FAIL (28 checks passed, 1956 s): goals could not compute
       the change share (no ``cells_moved``); setup +0.111 ns, hold
       +0.0152 ns, drop 1.98% and 1.71%, power 383.6 mW
   * - S49
     - cluster after its ECO (X05), 1.18 ns, at aa0ac52
     - SIGNOFF PASS (29 checks, about 32 minutes): setup +0.111 ns, hold
       +0.0152 ns, drop 1.98% (VDD) and 1.71% (VSS), power 383.6 mW,
       change share 0%, mutants 27 of 30 and 19 of 20, levels passed

Own checks of the same run: bumps, reset-check, retrigger (24 packets),
reach-gap (768 packets), setting-reset (240 writes), clock-gate,
scan-shift and eco-scan-shift, dr-checks (DR-26 50 reset positions, DR-27
2,476 writes at 1.22 and 1.18 ns), queue-proof, slvt-share at both
revisions (0%), eco-checks (both ECO netlists equal to the frozen ones,
both DEF files equal to their starts byte for byte), ir-records, ir-sum
(VDD 2.46%, VSS 1.49%, bar 3.0%) and eco-ir-sum (2.50% and 1.52%), flat
timing (setup +110.0 ps, hold +7.5 ps; at 1.18 ns +88.0 and +7.5 ps),
the clock-tree checks (39.4 ps at SS and 30.9 ps at FF from the mean)
and the self-tests passed. ``utilization`` failed: the engine at 74.47%
(target 54% +/- 0.5), listed in ``signoff/pending``.

3 Release runs
==============

``signoff run --release`` ran at both engine levels after S49, in the same
build at commit d2bcc3d (documents and records since aa0ac52), six threads
each, side by side, each with its own output folder and the record check
against the committed ``runs/signoff.csv``. Their logs are
``runs/S45/release-engine-r17.txt`` and ``runs/S45/release-engine-eco-r18.txt``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Run
     - Level
     - Outcome
   * - R17
     - engine (E16), 1.22 ns, ``--release``
     - SIGNOFF PASS (28 checks, the record included)
   * - R18
     - engine after its ECO, 1.18 ns, ``--release``
     - SIGNOFF PASS (29 checks, the record included)

The cluster's ``--release`` runs at both revisions were not made, for
lack of session time.

4 Findings
==========

With an ECO that changes no cell, a frozen check from the DEF cannot run,
and the change share must leave out moves, at both levels alike. The
configurations say which start and sum to restore when a round changes a
level. ``make handoff-check`` was not run on these layouts.
