.. ======================================================================
.. X04.rst
.. Run X04, 847 MHz ECO on E13 and C14
.. ======================================================================

=======================================
Run X04: 847 MHz ECO on E13 and C14
=======================================

1 Result
========

The engine needed no change at 1.18 ns: the router read +36.2 ps of setup
and +3.8 ps of hold at FF, sign-off's slack check +117.6 ps. Its ECO layout
is E13's, byte for byte.

The top needed one round: 98 cells added, 215 resized and 14 moved, 327 of
the 732 changes allowed (1.34% of 24,418 instances), 239 SLVT cells
(0.98%). Its router estimate went from -166.0 to +25.3 ps of setup; the
round's sign-off slack check read +181.7 ps of setup and +11.2 ps of hold
at FF. X03 on C13 had resized 24 cells. The round tables are in
``runs/X04/``.
