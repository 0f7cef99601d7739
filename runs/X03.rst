.. ======================================================================
.. X03.rst
.. Run X03, the 847 MHz ECO of both levels on layouts E12 and C13
.. ======================================================================

===================================================
Run X03: 847 MHz ECO of Both Levels, E12 and C13
===================================================

1 Run
=====

The ECO of run X02 was repeated on the frozen engine E12 and the rebuilt
cluster C13, at 1.18 ns and four threads, by ``make engine-eco
engine-eco-views cluster-eco`` and then as part of ``make signoff`` (run
S12), which rebuilt the same databases byte for byte. The cluster's
rounds now aim 10 ps above the router's crosstalk-aware estimate for
setup, and the engine's aim at it with no margin. The round tables are
kept in ``runs/X03/``.

2 Engine
========

The engine is the one of run X02, so round 1 again found nothing to
repair (router +48.6 ps setup at SS, +2.7 ps hold at FF; sign-off
+124.0 ps and +10.5 ps), and the database was written unchanged.

3 Cluster
=========

At 1.18 ns the router's estimate read -66.6 ps of setup at SS (TNS
-207.2 ps over 9 endpoints), mostly on the carry of a hit counter into
the write data of its counter memory (engine 3's ``carry3_high[0]`` to
``wdata_in[60]``, then engines 2 and 1 at -38.1 and -27.7 ps), and at
the output ``ingress0_ready`` (-17.0 ps). A first round with no margin resized 17 cells and reached
+0.5 ps on the estimate before routing, but the incremental route took
1.3 ps off, leaving -0.8 ps after the round (and -0.4 ps at
``ingress0_ready``). With the 10 ps aim the round resized 24 cells
(20 threshold swaps and 4 smaller sizes; 17 SLVT cells after it), reached
+13.2 ps on the estimate before routing, routed 95 nets again with no
marker, and left the estimate positive:

.. code-block:: text

   round mode   check  corner   router WNS  router TNS  sign-off WNS  sign-off TNS
   1     func   setup  SS             +9.4         0.0        +135.0           0.0
   1     func   hold   SS            +25.9         0.0         +36.7           0.0
   1     func   hold   FF             +1.8         0.0          +9.2           0.0
   1     shift  setup  SS          +3989.5         0.0       +4180.2           0.0
   1     shift  hold   SS            +19.3         0.0         +36.7           0.0
   1     shift  hold   FF             +1.8         0.0          +9.2           0.0

The changes against the 3% cap are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Instances
     - Cap
     - Changes
   * - engine
     - 39,808
     - 1,194
     - 0
   * - cluster top
     - 23,702
     - 711
     - 24 resized (0.10%), 17 SLVT cells (0.07%)

The equivalence proof and the frozen macro and supply check of the
round ran in run S12 and are recorded there.
