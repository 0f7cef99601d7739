.. ======================================================================
.. E13.rst
.. Run E13, engine with the every-trigger checkers
.. ======================================================================

===================================================
Run E13: Engine with the Every-Trigger Checkers
===================================================

1 Cause
=======

The engine RTL of commit c69af65 makes each repetition checker follow
every trigger (a trigger record of the last 256 bytes for the eight
checkers), carries a window bit for each checker with every string event,
and ages the anchors of the correlation unit by 16,384-byte epochs, so that
every check is exact in packets of any length. Synthesis grew from 27,784
to 38,665 cells and from 12,491 to 15,474 registers. The layout flow, the
outline and the macro placement are those of E12.

2 Result
========

The stage figures are listed below. Slack is the router's estimate at SS,
setup in func and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - +98.1 (ideal clocks)
     - -6.8
     - 41,566
     - 60.8%
   * - clock tree, repaired
     - +45.4
     - +5.1
     - 52,473
     - 64.5%
   * - global route, repaired
     - +61.4
     - +7.8
     - 53,903
     - 65.1%
   * - final, extracted
     - +76.9
     - +3.8
     - 53,903 (14,031 buffers)
     - 65.1%

The detailed route ended with no marker, and the shift mode reads +3,715.5
ps of setup. E12 read +42.0 ps after the tree repair, so the new logic
costs no timing. The utilization at placement, 60.79% by ``make
utilization-check``, misses the 54% +/- 0.5 set at RTL freeze, because the
outline stayed as frozen; it is listed in ``signoff/pending``.

A trial sign-off of this layout (``signoff run --only slack,electrical``)
passed with setup +0.1576 ns and hold +0.0102 ns at 1.22 ns (E12: +0.164
and +0.0105 ns). The stage reports are in ``runs/E13/``.
