.. ======================================================================
.. C08.rst
.. Run C08, cluster on the frozen engine outline
.. ======================================================================

==============================================
Run C08: Cluster on the Frozen Engine Outline
==============================================

1 Cause
=======

The engine of run E11 is 259.2 x 110.97 um, so the cluster grew to
303.2 x 483.88 um. Run C07 had left the top's static drop at 5.92% on
VDD and 7.77% on VSS at engine 0, with the bumps taken as single points,
and its final grid had not been routed.

2 Fixes
=======

The changes below were made in the order in which each run showed the
next fault.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Cause
     - Fix
   * - floorplan check: 1,323 engine pins off the M4 tracks
     - rows 1 to 3 stood at multiples of 120.97 um
     - engine rows on the 48 nm M4 pitch
   * - 20 V6 cut-spacing markers at the engine edges
     - the engines' own M7 straps and the cluster's both dropped vias
       onto the cluster's M6 straps in the channels
     - one cluster M7 mesh at 5.376 um, engines keep only their M6 to M7
       connection
   * - 2 M5 spacing markers at x = 233.9 um after three reroute rounds
     - an M5 strap pair over the engines' scan pins
     - M5 offset chosen clear of every engine M5 pin (1.56 um)
   * - drop analysis fed at one point per bump
     - a bump is a pad, not a point
     - ``scripts/bump_sources.py``: 16 um pads, a feed point every 4 um
       on each M9 strap of the net beneath

3 Result
========

The cluster routed with no overflow (M3 at 11.6% and M7 at 1.9% of
their resources, tightest gcell 112% over 0.1% of the die) and no
marker. The flow's stage figures are listed below, setup at SS in func
and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - clock tree, repaired
     - +41.9
     - +19.3 (SS)
     - 21,622
   * - global route, repaired
     - +78.8
     - +39.2 (SS)
     - 25,021
   * - final, extracted
     - +84.6
     - +7.1
     - 25,021 (8,598 buffers)

An ir check alone on this layout, with the engines' own-run power of
83.4 mW each, read:

.. code-block:: text

   fail drop/VDD: 3.9943 % (at most 2), 28 mV at u_engine0 (133.632, 423.408)
   fail drop/VSS: 5.6313 % (at most 2), 39.4 mV at u_engine3 (133.632, 60.096)

The analysis draws each engine's current at the middle of its M6 pin
straps (x = 133.6 um), and the nearest VSS bump columns are 43 and
57 um away (x = 76.6 and 176.6 um). The M8 and M9 straps are at the
deck's 2 um width limit, and M8 already at its 1 um spacing, so the
top metal cannot carry an engine's 119 mA that far within 14 mV. The
same check with the engines left at 0 mW, because their own run was
being rewritten, read 2.53% and 2.18%, at a counter memory in the
strip's south-east corner, 72 um from the nearest VDD bump.

The stage reports are in ``runs/C08/`` and trimmed logs in
``tools/logs/C08/``. The whole sign-off of this layout is run S04.
