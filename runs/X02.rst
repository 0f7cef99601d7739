.. ======================================================================
.. X02.rst
.. Run X02, the 847 MHz ECO of both levels on layouts E12 and C12
.. ======================================================================

===================================================
Run X02: 847 MHz ECO of Both Levels, E12 and C12
===================================================

1 Run
=====

``make engine-eco engine-eco-views cluster-eco cluster-eco-equiv
cluster-eco-frozen-check`` ran at commit ee87bcb on the frozen engine
E12 and the frozen cluster C12, at 1.18 ns, four threads. The rounds aim
at the router's crosstalk-aware estimate with no margin. Each round's
sign-off timing comes from ``--only slack`` runs of the ECO
configurations. The round tables are kept in ``runs/X02/``.

2 Engine
========

Round 1 found nothing to repair, as in run X01: the router's estimate
read +48.6 ps of setup at SS and +2.7 ps of hold at FF. The database
was written unchanged, and sign-off read +124.0 ps and +10.5 ps.

3 Cluster
=========

At 1.18 ns the router's estimate read -11.7 ps of setup at SS, on the
path from ``u_hit_counters.g_engine[2].carry3_high[1]`` into the write
data of that engine's counter memory (the memory is clocked 23.5 ps
ahead of the register). Setup repair resized one cell, down, and two
nets were routed again with no marker.

.. code-block:: text

   round mode   check  corner   router WNS  router TNS  sign-off WNS  sign-off TNS
   1     func   setup  SS             +0.1         0.0        +123.2           0.0
   1     func   hold   SS            +17.6         0.0         +26.3           0.0
   1     func   hold   FF             +3.9         0.0         +10.4           0.0
   1     shift  setup  SS          +4059.9         0.0       +4230.8           0.0
   1     shift  hold   SS            +17.6         0.0         +26.3           0.0
   1     shift  hold   FF             +3.9         0.0         +10.4           0.0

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
     - 23,963
     - 718
     - 1 resized

The round's netlist was proved equal to the frozen one by the
equivalence tool, register by register (4,067 register pairs, 242
outputs and 1,231 box pins of the four engines and five memories). The
memories, the engines and the supply wires of the round's DEF are equal
to the start (``make cluster-eco-frozen-check``: 9 macros, 144,295
supply shapes).

4 Not checked
=============

The whole sign-off runs of the ECO levels are part of ``make signoff``
and are recorded with it. The router's estimate leaves 0.1 ps of setup
margin after the round, against +123.2 ps at sign-off.
