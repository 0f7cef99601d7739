.. ======================================================================
.. E05.rst
.. Run E05, sign-off estimate of the placed engine
.. ======================================================================

==========================
Run E05: Sign-off Estimate
==========================

1 Cause
=======

The placement report times the engine with the derates and uncertainty
of its SDC and with estimated wires, and it met setup by 109.0 ps. The
router can also foretell sign-off timing, which adds crosstalk from
neighbouring wires and the delay of gates whose inputs switch together.
The placement stage now writes that estimate after the database is saved,
so the saved design and its plain report are unchanged.

2 Result
========

The figures of the two readings of the same placement are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, run E05
     - Plain report
     - Sign-off estimate
   * - Setup slack, ps
     - 109.0
     - -119.9
   * - Setup TNS, ps
     - 0
     - -5,963.5
   * - Hold slack, ps
     - -6.5
     - -8.3

Two further readings of the same placement, made by hand and not kept,
showed where the difference comes from. Without the crosstalk term the
estimate read 144.3 ps of slack, and without input stacking as well 170.6
ps. The miss in the estimate is therefore crosstalk.

The failing endpoints of the estimate fall in two units. The event queue
(``rxe_event_queue``) had 7 failing registers with a TNS of -5,568.5 ps,
and the repetition checkers (``rxe_repetition_checker``) 12 with -395.1
ps. The worst checker path ran from ``class_index`` to ``close_position``
of checker 7 through 18 gates, 790.6 ps of logic and 213.0 ps of wire,
with its ends 81.3 um apart.

3 Decision
==========

The plain report stays the figure of the stage, because it carries the
derates, uncertainty, scan cells and clock gates that the target names.
The sign-off estimate is kept beside it as the risk of crosstalk. Whether
the project's sign-off timing counts crosstalk has not been checked here.
