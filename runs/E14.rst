.. ======================================================================
.. E14.rst
.. Runs E14 and E15, engine with judged triggers
.. ======================================================================

==================================================
Runs E14 and E15: Engine with Judged Triggers
==================================================

1 Cause
=======

Release 1.2 took every string at a checker's trigger node as a trigger,
also one that failed its own node, which gave false matches for a
repetition after a later string of a rule (review DR-28). The RTL of
commit 377c580 makes the checker work on candidate triggers and moves the
part that depends on triggers to the correlation unit: a mark of each
judged candidate for the last 256 bytes of each checker, the run state of
each checker with two beat records, and a window byte computed at the
lookup. Synthesis grew from 38,665 to 56,815 cells, from 15,474 to 20,706
registers and from 15,451 to 18,517 um2. The outline, macros and flow are
those of E13.

2 E14, placement density
========================

At the target density of 0.65 of E13 the placer stopped: the cells need
about 12,100 um2 of the 19,800 um2 of core outside the macros, and the
placer raised the target to 0.70 on its own, which the flow does not
accept (a message that the flow's strict mode stops on). E14 was placed
at 0.75 (commit 56612a3) and built to its views at commit 3ad845e. The
stage figures are listed below, slack from the router's reports at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
   * - placement
     - -64.2 (ideal clocks)
     - -6.6
     - 61,381
     - 73.4%
   * - clock tree, repaired
     - +74.1
     - +15.2
     -
     -
   * - global route
     - +21.8
     - -9.4
     -
     -
   * - global route, repaired
     - +62.9
     - +22.8
     -
     -
   * - final, extracted
     - +76.0
     - +18.5
     - 77,883 (18,715 buffers)
     - 79.1%

The detailed route ended with no violation. The engine of this RTL routes
on the frozen outline, with timing met at 1.22 ns. The reports are in
``runs/E14/``; the final area and shift reports were not kept, since the
run was stopped after its views.

3 E15, marks for 512 bytes
==========================

A review of the mend found that 256 mark slots alias when ``min`` is 253
to 255 (review DR-29). Commit aae2580 widened the marks to 512 slots a
checker: 67,528 cells, 22,755 registers and 19,831.6 um2 at synthesis.
At 0.75 the placer asked for 0.79 at least. At 0.80 the engine placed at
78.8% (73,134 cells, 13,595.6 um2 of cells) with +28.0 ps of setup and
-225.5 ps by the router's sign-off estimate. Global routing left no
overflow after its extra passes, but its tightest area stood at 118% of
what detailed routing can fill (2.3% of the die above 100%), and the
detailed route ended with 521 violations after four rounds. The run was
stopped there, and its reports were overwritten by the next run.

The cure was taken in the RTL, not the flow: commit 31632d4 keeps 256
slots and saves the four marks of a group that a candidate of the open's
own beat displaces (specification 3.7). Synthesis then gave 59,483 cells,
20,920 registers and 18,797.7 um2, and the layout of that RTL (E16, at
0.75) is recorded with the release sign-off.
