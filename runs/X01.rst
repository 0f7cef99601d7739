.. ======================================================================
.. X01.rst
.. Run X01, first 847 MHz ECO round of the closing engine
.. ======================================================================

==================================================
Run X01: First 847 MHz ECO Round of the Engine
==================================================

1 Run
=====

``make engine-eco`` ran round 1 of the timing ECO (``eco/rxe_engine.tcl``)
at 1.18 ns on the engine database of the closing run, layout E12 (commit
f884e42; the DEF equals that of run S06), and then ``signoff run
signoff/rxe_engine_eco.toml --only slack`` on the round's DEF. The round table is kept in
``runs/X01/rounds.txt``.

2 Result
========

The round found nothing to repair: the router's crosstalk-aware estimate
was already met at 1.18 ns (setup +48.6 ps at SS, hold +2.7 ps at FF),
so the database was written unchanged, with no cell added, removed,
resized or moved (the cap is 1,194 changes, 3% of 39,808 instances).
Sign-off timing at 1.18 ns read setup +124.0 ps and hold +10.5 ps, and
passed in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Mode
     - Check
     - Corner
     - Router estimate (ps)
     - Sign-off (ps)
   * - func
     - setup
     - SS
     - +48.6
     - +124.0
   * - func
     - hold
     - FF
     - +2.7
     - +10.5
   * - shift
     - setup
     - SS
     - +3,765.4
     - +3,781.1
   * - shift
     - hold
     - FF
     - +2.7
     - +10.5

3 Not checked
=============

The ECO configuration's whole run was not made. Its frozen check
cannot compare a layout that equals its start, which an unchanged round
gives, so the 847 MHz revision of the engine is not signed off. The
cluster has no ECO stage yet.
