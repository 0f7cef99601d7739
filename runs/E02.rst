.. ======================================================================
.. E02.rst
.. Run E02, supply straps across memory pin edges
.. ======================================================================

======================================
Run E02: Supply Straps and Memory Pins
======================================

1 Cause
=======

The supply pins of both memories are M4 bars that start 0.048 um inside
the macro edge. With the first M5 strap offset (0.3 um from the core
edge), one VSS strap was centred on the west edge of the third signature
table and the third class bitmap, so it covered only part of each M4 bar.
The grid builder placed no via there and warned 110 times, once for each
bar that the strap crossed. The grid check still passed, since the other
straps over those macros joined them.

2 Fix
=====

The M5 offset was set to 1.296 um. Every M5 strap centre then lies on an
M5 routing track, and every strap keeps at least 0.42 um from the pin
edge of every memory in the current floorplan. The M6 offset was moved
to 0.564 um so that the M6 strap centres lie on M6 tracks as well.

The figures before and after the fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, run E02
     - Before
     - After
   * - Memory bars crossed without a via
     - 110
     - 0
   * - Grid check on VDD and VSS
     - joined
     - joined

3 Not checked
=============

The clearance holds for the macro positions of ``macros.tcl``. A new
floorplan needs the same check, and the grid builder's warning shows a
miss. The count of zero was seen again in the power stage of runs E04 to
E06 on the RTL.
