.. ======================================================================
.. C04.rst
.. Run C04, engine column blockages in place of the fence
.. ======================================================================

=============================================
Run C04: Blockages over the Engine Column
=============================================

1 Cause
=======

Run C02 fenced the 220 west port buffers in the west margin and relied
on the missing rows of the engine column to keep every other cell out of
it. Global placement does not look at rows, so the router's placer put
repair buffers over the channels, and legalization then moved cells by
up to 237 um. The same scripts run in the open OpenROAD could not place
40 such cells at all. With a blockage added and the fence kept, its
global placement diverged at the first step.

2 Fix
=====

The floorplan puts placement blockages over the engine column: one strip
on each side of the engines, and one across each channel and margin, so
that none overlaps an engine. The west fence is gone. Every cell then
reaches the strip or the west margin only, and the west port buffers
settle in the margin by themselves. The placement stage checks that they
do and stops if one does not. That check was seen to fail when its bound
was moved to 2 um from the west edge, with 181 of the 220 buffers
reported outside.

The figures of run C02 and of this run, on the same netlist and engine
views, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run C02
     - Run C04
   * - Largest move in legalization, um
     - 236.6
     - 33.4
   * - Worst setup slack, ``clk_core``, ps
     - 81.8
     - 93.7
   * - Setup TNS, ps
     - 0
     - 0
   * - Sign-off estimate, worst slack, ps
     - -96.0
     - -141.7
   * - Sign-off estimate, TNS, ps
     - -1,746.9
     - -1,247.7
   * - West port buffers in the margin
     - 220 of 220
     - 220 of 220
   * - Cells after placement
     - 17,066
     - 17,028
   * - Strip utilization
     - 17.1%
     - 17.1%

3 Sign-off estimate
===================

The estimate moves by some tens of ps from one placement to the next on
the same paths, the register reads of the hit counters. Its worst path
in this run runs from ``command_address[11]`` of the register bank to the
counter snapshot through 14 gates, which take 823 ps of its arrival, so
it is bound by the depth of the read logic rather than by the floorplan.
The read enables of the counter memories, with 400 to 470 ps of wire,
follow at -92.3 ps at worst.

4 Not checked
=============

In the open OpenROAD, the same floorplan and a placement without the
fence, from before the buffer check was added, placed every cell legally
and gave -26.6 ps on ``clk_core``. That tool repairs differently, so the
figure is not comparable, and the stage was not repeated there with the
check.
