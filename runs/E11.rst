.. ======================================================================
.. E11.rst
.. Run E11, packet ring RTL and the frozen engine outline
.. ======================================================================

=========================================================
Run E11: Packet Ring RTL and the Frozen Engine Outline
=========================================================

1 Cause
=======

The RTL took the packet ring (commit bd27c1d), which retires packets
without queue groups for their end beats, and grew from 24,927 to 27,952
cells after synthesis (13,817 um2 with the memories). On the first outline,
236 x 104 um, the placed engine of run E08 was already 58.4% full against
the 54% set for RTL freeze.

2 Fix
=====

``scripts/engine_outline.py`` solves the outline from a placed engine's
``area.rpt``, with the cluster 1.6 times as tall as it is wide. A first
placement at 259.2 x 111.51 um read 53.7%, and the script then gave
259.2 x 110.97 um. The correlation macros keep about 96 um from the east
edge, in steps of 0.432 um from their old place. At 163.2 um the router
left 18 end-of-line and spacing markers at the pins of a last-hit file,
and at 163.328 um it routed clean. Nothing else in the flow changed.

3 Result
========

The stage figures are listed below. Slack is the router's forecast of
sign-off at SS, setup in func and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - +87.6 (ideal clocks)
     - -6.7
     - 30,174
     - 54.0%
   * - clock tree, repaired
     - +48.0
     - +5.0
     - 38,532
     - 56.7%
   * - global route, repaired
     - +66.0
     - +5.7
     - 41,155
     - 57.6%
   * - final, extracted
     - +83.5
     - +2.7
     - 41,155 (12,530 buffers)
     - 57.6%

The detailed route ended with 0 markers, the shift mode reads +3,737 ps
of setup and +2.7 ps of hold at FF, and the GDS and the SS, TT and FF
views were written. The stage reports are in ``runs/E11/`` and trimmed
logs in ``tools/logs/E11/``. The whole sign-off of this layout is run S02.
