.. ======================================================================
.. C01.rst
.. Run C01, rows and regions of the cluster floorplan
.. ======================================================================

=======================================
Run C01: Engine Column Rows and Regions
=======================================

1 Cause
=======

The run placed a throwaway stand-in of the cluster top (11,554 cells,
behavioural, with the real ports) on a stand-in engine view, before the
top RTL and the engine's views existed. The engine view was an abstract
of the planned 236 x 104 um outline, with the engine's ports on their
planned edges and M6 supply straps, and a Liberty file with fixed arcs.

The top's logic must stay in the east strip and its west port buffers in
the west margin, so that no cell lands in the channels between engines.
Two ways of doing that failed.

- A fence for the strip, holding every top cell, and one for the west
  margin left no free rows outside the two groups. The placer stopped,
  because the buffers that timing-driven placement adds belong to no
  group and had nowhere to go.
- A fence for the west buffers alone, with a placement blockage over the
  engine column, placed every cell legally. The placement check still
  failed, because the tap inserter had filled the rows of the channels
  and margins with taps and end caps, and 2,131 of these fixed cells lay
  under the blockage.

2 Fix
=====

The floorplan cuts the rows of the engine column away before the taps
go in, from 1 um west of the engines to the strip's edge 2 um east of
them, for the whole height. Only the west port buffers are fenced. Every
other cell can then reach the strip alone, and the channels keep no rows
and no taps. Run C04 later replaced the fence with blockages.

The figures before and after the fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, run C01
     - Before
     - After
   * - Fixed cells under the blockage
     - 2,131
     - 0 (no blockage)
   * - Placement check
     - failed
     - clean
   * - Taps and end caps
     - 1,388 and 3,376
     - 767 and 6,752
   * - Setup slack of the stand-in, ps
     - not timed
     - 109.6

3 Not checked
=============

The stand-in is not the design, so its timing says nothing about the
cluster. Its netlist and logs were not kept. The core then filled the
die, without the later inset of 10 sites and 2 rows, so the tap counts
differ from those of run C02.
