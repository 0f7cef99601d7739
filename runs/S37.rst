.. ======================================================================
.. S37.rst
.. Runs S37 to S40, a whole sign-off cut short by the loss of the machine
.. ======================================================================

================================================================
Runs S37 to S40: Whole Sign-off Cut Short by the Loss of the Machine
================================================================

1 Runs
======

``make signoff`` ran on a clean clone of commit e58a61d (RTL of the
repetition checker that follows only triggers whose string passed its
node), with an empty build folder. The machine was shut down about 3 h
20 min into the run, while its cluster group was running, and its build
folder was lost with it. The verdict lines and figures below were read
from the run's logs before that point; the two engine logs kept in
``runs/S37/`` were copied while the run was going (lines that name the
locked limits' source folder left out).

2 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Run
     - Level
     - Outcome
   * - layout step
     - engine (E16), cluster (C15), ECO X05
     - PASS in 2906 s; each layout rebuilt to the same cell count and
       flow slack as in record S33 (engine 81,408 cells)
   * - own checks
     - both levels
     - bumps, reset-check, retrigger (24 packets), setting-reset (240
       writes), clock-gate, scan-shift, dr-checks (DR27 at 1.18 ns),
       queue-proof, slvt-share, eco-checks, eco-scan-shift, eco-slvt-share
       PASS; utilization FAIL (engine at 74.47%, listed in
       ``signoff/pending``)
   * - S37
     - engine, 1.22 ns
     - SIGNOFF PASS (27 checks, 6144 s): setup +0.184 ns, hold
       +0.0075 ns, power 85.75 mW, mutants 26 of 30 and 20 of 20,
       survivors 3, 5, 6 and 24
   * - S38
     - engine after its ECO, 1.18 ns
     - SIGNOFF PASS (28 checks, 6170 s): setup +0.144 ns, hold
       +0.0075 ns, power 87.21 mW, 0 cells changed
   * - S39
     - cluster, 1.22 ns
     - not finished: the machine was lost while it ran
   * - S40
     - cluster after its ECO (X05), 1.18 ns
     - not finished: the machine was lost while it ran

The ir records, the drop sum, flat timing, the clock-tree check, the
847 MHz checks across both revisions and the self-tests were not reached.

3 Findings
==========

None of the engine results differ from record S33. A whole ``make
signoff`` on an empty build folder takes about four and a half hours on
this machine, most of it in the four sign-off runs.
