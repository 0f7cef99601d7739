.. ======================================================================
.. S41.rst
.. Runs S41 to S44, whole sign-off of commit 677bbc5 on a new machine
.. ======================================================================

=================================================================
Runs S41 to S44: Whole Sign-off of Commit 677bbc5 on a New Machine
=================================================================

1 Runs
======

The machine of record S37 was replaced, and the build folder was empty.
``make signoff`` ran on a clean clone of commit 677bbc5. Its layout step
rebuilt the engine (E16), the cluster (C15) and the timing ECO of both
levels (X05) from the RTL in 1241 s, to the same cell counts and flow
slack as in record S33. In that first attempt the engine's 847 MHz
sign-off run was killed by the kernel for lack of memory, because the
continuous-integration run of the same commit ran beside it (the CI run
itself passed, in 15 min 51 s with an empty ``HOME``). The attempt was
stopped, and ``make signoff`` was started again on the same build at the
same commit: its layout step found every stage up to date by its content
stamps (4 s), and every later step ran in full. The verdict of each step
is kept in ``runs/S41/verdicts.txt`` and the four sign-off logs beside it
(lines that name the locked limits' source folder left out).

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Run
     - Level
     - Outcome
   * - S41
     - engine (E16), 1.22 ns
     - SIGNOFF PASS (27 checks, 2060 s): setup +0.184 ns, hold
       +0.0075 ns, power 85.75 mW, drop 0.51%, mutants 26 of 30 and 20
       of 20, coverage 99.4% and 98.4%
   * - S42
     - engine after its ECO, 1.18 ns
     - SIGNOFF PASS (28 checks, 2041 s): setup +0.144 ns, hold
       +0.0075 ns, power 87.21 mW, 0 cells changed
   * - S43
     - cluster (C15), 1.22 ns
     - SIGNOFF PASS (28 checks, 2034 s): setup +0.133 ns, hold
       +0.0152 ns, drop 1.95% (VDD) and 1.67% (VSS), power 377.0 mW,
       mutants 27 of 30 and 19 of 20 (survivors 8, 9, 27 and 94),
       coverage 99.4% and 97.9%
   * - S44
     - cluster after its ECO (X05), 1.18 ns
     - SIGNOFF FAIL (27 checks passed): frozen and goals failed. The
       ECO changed no cell, so the ECO layout is the start layout byte for
       byte, and the command refused the DEF start as "the final layout
       itself"; goals then found no ``cells_added`` for the ECO's change
       share. Setup +0.111 ns, hold +0.0152 ns, power 383.6 mW.

Every own check passed except ``utilization`` (the engine at 74.47%,
listed in ``signoff/pending``): bumps, reset-check, retrigger (24 packets),
reach-gap (768 packets), setting-reset (240 writes), clock-gate,
scan-shift, dr-checks, queue-proof, slvt-share at both revisions,
eco-checks, eco-scan-shift, ir-records, ir-sum and eco-ir-sum (engine plus
top within 3.0% on both rails), flat timing at both revisions (setup
+110.0 and +88.0 ps, hold +7.5 ps), the clock-tree check at both
revisions, and the self-tests.

3 Findings
==========

The sign-off command refuses a frozen start whose content equals the
final layout, as it did for the engine before commit 7919605. The cluster's ECO
configuration had kept its DEF start from release 1.2, whose cluster ECO
changed 1.34% of the instances. Commit bf46ef2 gives it the engine's
arrangement (record S45). On this machine a sign-off run takes about 35
minutes, against 100 minutes on the machine of record S37.
