.. ======================================================================
.. S03.rst
.. Run S03, engine sign-off with the second review's tests
.. ======================================================================

================================================
Run S03: Engine Sign-off with the New Tests
================================================

1 Cause
=======

Run S02 left the engine open only on its mutant score (24 of 30). The
testbench of commit dc0f990 adds the directed cases of the second plan
review and tests for the surviving mutants, and the pending rows that
those tests meet were removed (commit 8e2ecaf). The layout is that of
run E11, unchanged.

2 Result
========

The whole run of ``signoff/rxe_engine.toml`` at commit 5f15195, with
``--out build/signoff/rxe_engine`` and ``--record``, ended:

.. code-block:: text

   SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The mutant check caught 27 of 30 (90%) and 19 of 20 control mutants
(95%). Lines and branches stayed at 99.2% and 98.5%. Every layout and
timing figure equals that of run S02 (setup +0.189 ns, hold +0.0096 ns,
static drop 0.51%), since the layout did not change. The three
survivors are an inverted clock on a queue entry's gate, which
zero-delay simulation cannot see, the length-6 term of the string room
check and the end-beat term of the string lane valid, which the
specification's inputs do not reach.

3 Not checked
=============

The 847 MHz revision (1.18 ns) was not run.

The check lines of the run are kept in ``runs/S03/signoff_excerpt.txt``.
