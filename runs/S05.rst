.. ======================================================================
.. S05.rst
.. Run S05, engine sign-off on a new build machine
.. ======================================================================

============================================
Run S05: Engine Sign-off on a New Machine
============================================

1 Cause
=======

The build machine was replaced, so the engine was rebuilt from commit
cc96635 (the frozen RTL of commit bd27c1d, the flow of run E11 and the
lock with the outline goals). Its power breakdown was needed for the
cluster's drop work (run C09).

2 Result
========

``make engine-gds engine-views`` gave the layout of run E11 again: 41,155
cells with 12,530 buffers, 57.6% utilization, the same stage slacks. The
whole run of ``signoff/rxe_engine.toml`` (``make signoff-engine``, without
``--record``) took 37 minutes and ended as below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 585 s
   PASS  power        3 of 3 items passed, 1874 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  ir           2 of 2 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 2216 s
   SIGNOFF PASS rxe_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its figures equal those of run S03 (setup +0.189 ns, hold +0.0096 ns,
drop 0.51% and 0.50%, 83.4 mW). The check lines are kept in
``runs/S05/signoff_excerpt.txt``.

3 Not checked
=============

The run predates the RTL change of review DR-25, so it is not the
signed-off engine.
