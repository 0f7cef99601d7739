.. ======================================================================
.. E06.rst
.. Run E06, memory rows turned toward the logic strip
.. ======================================================================

===================================
Run E06: Read Data Toward the Strip
===================================

1 Cause
=======

Both memories put their read data at the low end of the pin edge and
their address and control pins at the high end. In runs E03 to E05 the
north row was mirrored in y and the south row was not, so every memory
faced its address pins to the logic strip between the rows and its 64
read data pins to the die edge. In run E05 the class vector registers
sat at the south edge (y of 3 to 23 um), beside the read pins of the
class bitmaps, and each repetition checker ran from there up to the
strip. Run E03 showed the same detour on a last-hit file.

2 Fix
=====

The south row is now mirrored in y and the north row is not, so both rows
bring their read data to the strip. The address and control pins (11 on
each 256x64 memory) now face the die edge. The x positions, channels and pin
edges are unchanged. The mirrored row sits on an odd multiple of 0.024
um, so that its pins stay on the M4 tracks.

The figures of run E05 and of this run, on the same netlist, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run E05
     - Run E06
   * - Setup slack, plain report, ps
     - 109.0
     - 94.6
   * - Setup slack, sign-off estimate, ps
     - -119.9
     - -125.1
   * - Setup TNS, sign-off estimate, ps
     - -5,963.5
     - -9,909.2
   * - Checker TNS, sign-off estimate, ps
     - -395.1
     - -233.4
   * - Worst checker slack, sign-off estimate, ps
     - -119.9
     - -69.6
   * - Event queue TNS, sign-off estimate, ps
     - -5,568.5
     - -9,664.3
   * - Demand on the tightest area of the trial route
     - 121%
     - 110%
   * - Share of the die over 100% demand
     - 1%
     - 0%

3 Decision
==========

The turned rows are kept. They shortened the checker paths, which the
floorplan controls, and relieved the most crowded area. The event queue
got worse in the estimate, but its failing paths are bound by logic and
fan-out rather than by the memories. The worst ran from ``store_count``
to ``head`` with 9 gates, 514.7 ps of logic and 495.3 ps of buffers to
149 ends, and the path from ``head`` to ``queue_full`` had 21 gates and
896.2 ps of logic. Both runs are single draws of the placer, whose spread is some
1 to 2% of the period, so the 14 ps loss in the plain report is within
it. No second draw was made.
