.. ======================================================================
.. E07.rst
.. Run E07, reference placement and early sign-off
.. ======================================================================

===============================================
Run E07: Reference Placement and Early Sign-off
===============================================

1 Changes
=========

The run used the netlist of runs E05 and E06. Two changes came in after
run E06. Each ``scan_out`` bit is now the mirror of its ``scan_in`` bit
on the south edge, so that in the stacked cluster a chain crosses the
channel to the next engine without a jog. The pins stage now checks that
every signal port lies on the edge that its name calls for. The scan
ports are not yet connected, so the timing did not move.

2 Result
========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, run E07
     - Value
   * - Setup slack, ps
     - 94.6
   * - Setup TNS, ps
     - 0
   * - Hold slack, ps
     - -6.7
   * - Sign-off estimate, setup slack and TNS, ps
     - -125.1 and -9,909.2
   * - Cells after synthesis
     - 24,927, of them 9,583 registers
   * - Cells after placement, taps excluded
     - 27,083
   * - Cell area, um2
     - 5,378.0
   * - Utilization
     - 58.4%
   * - SLVT cells
     - 0
   * - Demand on the tightest area of the trial route
     - 110%, no area of the die over 100%
   * - Signal ports on their edge
     - 250 of 250

The five worst endpoints of the plain report had 94.6 to 113.8 ps of
slack. They run from the event queue output to the correlation unit's
visit register, around the queue's head pointer, and from the checkers'
open events into the queue.

3 Early sign-off
================

The sign-off command was run on the placed DEF in its early form, which
judges constraints and taps with ideal clocks. Lock, placement (taps
only), exceptions, constrained and sdc passed, with 41,104 timed
endpoints, and the verdict was SIGNOFF PARTIAL, the best that an early
run gives. Its output is kept beside this record.

4 Not checked
=============

Routing, clock tree, hold repair and the other sign-off checks were not
run. The netlist was not proved equal to the RTL here.
