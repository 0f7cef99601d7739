.. ======================================================================
.. C03.rst
.. Run C03, register bank fenced in the strip middle
.. ======================================================================

==========================================
Run C03: Register Bank in the Strip Middle
==========================================

1 Cause
=======

In run C02 the placer put the register bank near the north end of the
strip, next to the register port and the pins. The sign-off estimate
then failed on register reads of the hit counters, whose paths cross up
to 360 um of the strip from the bank to the counter memory beside
engine 3. The run tested whether a bank at the middle of the strip, at
most half the strip from every counter memory, shortens them.

2 Trial
=======

The 159 cells of ``u_register_bank`` were fenced in a region 28 um wide
and 20 um tall at the middle of the strip, on the same floorplan and
netlist as the second placement of run C02. The figures are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run C02
     - Run C03
   * - Worst setup slack, ``clk_core``, ps
     - 81.8
     - 64.5
   * - Sign-off estimate, worst slack, ps
     - -96.0
     - -234.0
   * - Sign-off estimate, TNS, ps
     - -1,746.9
     - -1,720.6
   * - Strip utilization
     - 17.1%
     - 17.0%

The register reads still failed, and by more. The read enables of the
memories beside engines 0 and 3 got longer logic, with 506 to 533 ps of
gates against 272 to 308 ps in run C02, and the counter snapshot fell
from -96.0 to -189.7 ps.

3 Decision
==========

The bank stays unfenced, and ``place.tcl`` is unchanged. The register
reads are left to timing repair after the clock tree, where the sign-off
estimate is checked again.

4 Not checked
=============

Only one region size and position was run. The log of the run was not
kept.
