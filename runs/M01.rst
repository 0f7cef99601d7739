.. ======================================================================
.. M01.rst
.. Run M01, mutant scores of the cluster testbench
.. ======================================================================

==========================================
Run M01: Mutant Scores of the Testbench
==========================================

1 Cause
=======

The first mutant run of the engine, on the testbench of commit cc7bb06,
caught 16 of 30 mutants over all modules and 12 of 20 in control logic,
against the bars of 85% and 70%. The survivors sat in the repetition
checkers (minimum and maximum reached at given lanes, triggers in lanes
0 and 1, the beat in which a checker goes idle), in the correlation
unit's opened bits and close handling, and in the string detector.

2 Fix
=====

The design and the draw were left alone. The testbench gained checks
derived from the specification (sections 3.4, 3.7, 3.8 and 5): a sweep
of every checker with its own trigger, class and count pair over trigger
lanes, run lengths at and around the minimum and maximum and four ways
of ending a run; setting writes during class runs; closes that may set a
limit only after their own open passed; a packet whose offsets wrap;
alert floods on every set of one to three lanes; rule nodes spread over
the whole node table.

3 Result
========

The scores before and after are listed below (``signoff run --only
mutants``, default draw).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Bench
     - Engine, all
     - Engine, control
     - Cluster, all
     - Cluster, control
   * - cc7bb06
     - 16 of 30
     - 12 of 20
     - 22 of 30
     - 17 of 20
   * - 0328a8e
     - 24 of 30
     - 18 of 20
     - 25 of 30
     - 19 of 20

Both control bars are met and both all-module bars are missed, by one
mutant at the cluster and two at the engine. The survivors left are a
one-node decode of the active list (all 512 nodes would have to be
activated, which does not fit the 40 s budget), a clock-gate clock
inversion that zero-delay simulation cannot see, inputs that the
specification forbids (string lengths outside 4 to 6, short beats
before the end), the exact cycle at which back-pressure starts (left
free by the specification), redundant zeroing of read data, a checker
closing at a maximum of 1 or 3 within its arming beat, and a lane-0
string event after a close for the previous byte. The last two are
reachable and want further tests. The items stand in
``signoff/pending``.
