.. ======================================================================
.. E03.rst
.. Run E03, first placement of the engine RTL
.. ======================================================================

===================================
Run E03: First Placement of the RTL
===================================

1 Result
========

The first engine RTL that synthesized was still being edited, and it was
placed three times in a quarter of an hour, with the committed engine
SDC. Every stage check passed each time. The second placement missed
setup by 2.0 ps at one endpoint, well inside the target of -61 ps, and is
the one recorded here.

The three placements are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First
     - Second, run E03
     - Third
   * - Cells after synthesis
     - 36,821
     - not seen
     - 36,299
   * - Setup slack, ps
     - 49.5
     - -2.0
     - 46.8
   * - Setup TNS, ps
     - 0
     - -2.0
     - 0
   * - Hold slack, ps
     - not seen
     - -6.8
     - -6.8
   * - Cells after placement, taps excluded
     - 40,245
     - 40,139
     - 39,690
   * - Utilization
     - not seen
     - 63.0%
     - 63.0%

2 Failing path
==============

The one failing endpoint was the write enable of last-hit register file
0, reached from the read data of the same file: the read, compare and
write loop of the correlation unit (``rxe_correlation_unit``), which the
plan keeps to one cycle. The path had 22 gates, 703.2 ps of logic, 86.3
ps of buffers and 107.7 ps of wire. Its two ends lie 31.3 um apart, but
the wire ran 205.3 um, because the read data left the macro at its south
end and the logic sat in the strip north of it.

3 Outcome
=========

The RTL changed before a fix was tried, and neither the third placement
nor the later runs showed this path. The placement of the read data ends
was taken up in run E06. The logs of these placements were overwritten
by the next run and are not kept.
