.. ======================================================================
.. C10.rst
.. Run C10, M7 packed over the engines and the bump lattice
.. ======================================================================

=====================================================
Run C10: M7 Packed over the Engines, Lattice Derived
=====================================================

1 Cause
=======

After run C09 the top's worst drop at 50 um (2.37% on VDD) still lay
mostly in the engine pin strap between an engine's middle, where the
analysis draws the engine's current, and the nearest M7 strap of the
net, 1.3 um away on the 2.688 um pitch.

2 Fix
=====

Over the engines' columns, from the core's west edge to the engines'
east edge (found by query), the M7 pairs stand 1.344 um apart: 0.544 um
straps, the deck's widest, with 0.128 um between nets. No signal of the
top crosses the engines on M7. Over the east strip, which routes
signals on M7, the pairs keep the 2.688 um pitch. Every point of an
engine pin strap is then within 0.672 um of an M7 strap of its net. On
this lattice the VDD strap nearest the engines' middle line lies
0.05 um from it and the VSS strap 0.62 um, so the VSS figure stands for
a point about halfway between two straps.

3 Result
========

The cluster routed with no marker (23,038 cells, 6,599 buffers, +72.0 ps
of setup at SS in the flow). The ``grid`` and ``routing`` checks passed
on it (``--only routing,grid,drc``). The top's drop at 1.22 ns power,
from ``--only ir`` runs with the bump files of each lattice through the
die's origin, is shown below, with the worst engine terminal and the
worst other terminal apart.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Map
     - VDD (%)
     - VSS (%)
     - VDD, engines (%)
     - VSS, engines (%)
     - Worst other point
   * - 50 um
     - 1.81
     - 1.44
     - 1.62
     - 1.16
     - engine 3's counter memory, both rails
   * - 55 um
     - 1.89
     - 1.87
     - 1.89
     - 0.96
     - the same memory, VSS
   * - 60 um
     - 1.97
     - 1.70
     - 1.66
     - 1.70
     - the same memory, VDD
   * - 65 um
     - 1.83
     - 2.47
     -
     -
     -
   * - 70 um
     - 1.71
     - 2.32
     -
     -
     -
   * - 50 um, moved 25 um in x
     - 1.48
     - 1.80
     - 0.75
     - 1.54
     - the same memory
   * - 50 um, moved 25 um in y
     - 1.74
     - 1.64
     - 1.53
     - 1.27
     - the same memory
   * - 50 um, moved 12.5 um in x and y
     - 1.70
     - 1.33
     - 1.70
     - 1.07
     - the same memory, VSS
   * - 100 um
     - 3.99
     - 2.45
     - 3.99
     - 2.45
     -
   * - 150 um
     - 7.94
     - 6.12
     - 7.94
     - 6.12
     -

The drop breakdown of the worst points at 50 um
(``scripts/ir_breakdown.py``; its sums are estimates, see run C09) put
the engines' remaining drop mostly in M8 (58% on VDD, 41% on VSS) and
the pin strap (39% on VSS), and the strip memory's mostly in its one
M5 to M6 via crossing (52%).

.. code-block:: text

   VDD: path from (298.396, 21.936) to M9 (241.54, 43.331), 379 segments
   layer        mV   share  length um
   M4         1.07    6.9%        0.9
   V4         1.38    8.9%        0.0
   M5         1.43    9.2%        0.7
   V5         8.11   52.2%        0.0
   M7         0.68    4.4%       18.8
   M8         2.09   13.5%      133.9
   sum       15.52  (the check reported 12.70 mV, 1.81%)

The coarsest lattice that meets the 2.0% share at 1.18 ns power is
55 um (specification 9.2): at 1.22 ns it reads 1.89% and 1.87%, and no
drop can grow by more than the clock rate's 3.4%. The 60 um lattice
reads 1.97% at 1.22 ns and about 2.01% at 1.18 ns. The sign-off
configuration takes the 55 um lattice.

4 Not checked
=============

The rule deck's run on this layout is noted in the final sign-off run's
record. A separate feed for the strip memories was not built: with
the 55 um lattice the counter memory stays within the share.
