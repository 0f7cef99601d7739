.. ======================================================================
.. E04.rst
.. Run E04, placed engine on the revised RTL
.. ======================================================================

===================================
Run E04: Placed Engine, Revised RTL
===================================

1 Result
========

The revised RTL synthesized to 24,774 cells, 9,583 of them registers,
against 36,299 cells in the last placement of run E03. The run went through every stage with
all checks clean. It was the first with the trial route of the placed
engine in the placement stage.

The figures of the run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, run E04
     - Value
   * - Setup slack, ps
     - 89.6
   * - Setup TNS, ps
     - 0
   * - Hold slack, ps
     - -6.7
   * - Cells after placement, taps excluded
     - 27,034
   * - Scan flip-flops
     - 9,583
   * - Utilization
     - 58.4%
   * - Demand on the tightest area of the trial route
     - 126%, 1% of the die over 100%

2 Not checked
=============

The sums of the RTL files that this run read were not kept, because the
record was made after the RTL had moved on. Its reports and logs are
kept.
