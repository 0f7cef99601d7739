.. ======================================================================
.. E01.rst
.. Run E01, open scan-in pins as unconstrained endpoints
.. ======================================================================

============================================
Run E01: Scan-in Pins and Unconstrained Ends
============================================

1 Cause
=======

The run placed the throwaway stand-in netlist (exact engine ports, the 14
memories and 3,114 flip-flops) with a minimal SDC, before the RTL
existed. The scan swap had left the SI pin of every new scan flip-flop
open until the chains are stitched. The placement stage then stopped at
the constraint check, because an open SI pin is a data pin with no
arrival, which the timer counts as an unconstrained endpoint. The check
reported 3,114 unconstrained endpoints, one for each swapped flip-flop.

2 Fix
=====

Until the chains are stitched after placement, the swap connects SI to
the cell's own QN. Each SI is then a timed endpoint on a wire as short as
a stitched one, SE stays on ``scan_en``, and the function with ``scan_en``
low is unchanged. The stitching step replaces these connections.

The figures before and after the fix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, run E01
     - Before
     - After
   * - Unconstrained endpoints
     - 3,114
     - 0
   * - Stage reached
     - place, stopped at the check
     - place
   * - Setup slack, ps
     - not timed
     - 132.4
   * - Cells after placement
     - not placed
     - 13,326

3 Not checked
=============

The stand-in is not the design, so its timing says nothing about the
engine. Its netlist and logs were not kept.
