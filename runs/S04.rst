.. ======================================================================
.. S04.rst
.. Run S04, whole sign-off of the cluster on the frozen engine
.. ======================================================================

===================================================
Run S04: Whole Sign-off of the Cluster at Freeze
===================================================

1 Cause
=======

The cluster of run C08, on the frozen engine of run E11 whose own run S03
passed, was judged by a whole run of ``signoff/rxe_cluster.toml`` in both
modes at SS, TT and FF, at commit 24ef003, with ``--out
build/signoff/rxe_cluster`` and ``--record``. A first whole run of the
same layout, at commit 787e34f, passed every rule of the DRC deck but
failed the drc check on its pending row, which was then removed; it is
not counted here.

2 Result
========

The last line read:

.. code-block:: text

   SIGNOFF OPEN rxe_cluster (not signed off): 28 passed; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - S04
     - Bound
   * - setup slack, func, SS
     - +0.201 ns
     - >= 0
   * - hold slack, worst over modes and corners
     - +0.0129 ns
     - >= 0
   * - static drop at the engines, VDD and VSS, 100 um bumps
     - 3.99%, 5.63%
     - <= 2.0% (open)
   * - the same at 150 um bumps (ir check alone)
     - 8.04%, 6.90%
     -
   * - power on the workload, TT
     - 367.2 mW
     -
   * - lines and branches covered
     - 99.3%, 97.9%
     - >= 90%
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - DRC violations beyond the stock markers
     - 0
     - 0
   * - cluster throughput at 847 MHz
     - 108.2 Gb/s
     - >= 108 Gb/s
   * - synthesized cells of the top
     - 16,080
     - <= 30,000

The levels check passed on the engine's own run S03. Gate simulation,
equivalence, LVS, routing, crossings, clocks and every timing check
passed.

3 Checks of the project's own
=============================

On the same layouts, ``make flat-timing`` passed (setup +188.4 ps,
hold +8.1 ps at FF, +193.4 ps and +8.1 ps on the paths through an engine
port), and ``make clock-tree-check`` passed (33.1 ps from the mean at
SS, bar 61 ps). ``scripts/ir_sum.py`` fails: the engine's 0.51% and
0.50% and the top's drop sum to 4.50% and 6.13% at 100 um, and to 8.55%
and 7.41% at 150 um, against 3%.

4 Not checked
=============

The 847 MHz revision was not run. Memory paths rest on the kit's
typical-only views with a 10% derate.

The check lines of the run are kept in ``runs/S04/signoff_excerpt.txt``.
