.. ======================================================================
.. C02.rst
.. Run C02, first cluster placement on the engine's views
.. ======================================================================

============================================
Run C02: First Placement on the Engine Views
============================================

1 Floorplan
===========

The run synthesized the cluster top from the RTL with the engine as a
black box by its slow view, and placed it on the engine's abstract and
slow views from ``make engine-views`` (the engine placed, clocks ideal).
The floorplan that it made is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item, run C02
     - Value
   * - Die
     - 280.000 x 456.000 um
   * - Engines, west edge
     - x 4.032 um
   * - Engine rows, south edges
     - y 4.992, 118.992, 232.992 and 346.992 um
   * - Channels between engines
     - 10.000 um
   * - North and south margins
     - 5.008 and 4.992 um
   * - East halo and strip
     - 2.000 um, strip from x 242.032 um (37.968 um wide)
   * - Strip utilization
     - 17.1% (2,546.8 um2 of cells in 14,856.7 um2 of rows)
   * - Cells after placement
     - 17,066, of which 220 port buffers in the west margin

The engine origins sit on the 48 nm pitch of M4 and M5, so that every
one of the 220 west pins lies on the same track as the engine pin that
it feeds.

2 Cause
=======

In the first placement, the core clock met with 93.4 ps to spare, but
the design missed by 2,991.0 ps (TNS -98,596.4 ps) on 33 outputs:
``reg_ack`` and ``reg_rdata[31:0]``, all from the pin ``rst_reg_n``. The
path ran from the pin through its port buffer, the test-mode bypass of
the register reset synchronizer (an inverter and an OA222), the reset
gating of ``reg_ack`` in ``rxe_register_port`` and the gating of
``reg_rdata``, five gates in all, and arrived after 211 ps. Its required
time was -2,780 ps: the 1,220 ps bound on paths from the reset pin less
the 4,000 ps output delay of the register port. No placement could meet
it, so the path was bound by the constraints and not by the layout.

3 Fix
=====

The constraints now bound paths from ``rst_reg_n`` to ``reg_ack`` and
``reg_rdata`` to one ``clk_reg`` period, output delay included, because
the reset drops both without waiting for a clock edge. The floorplan and
placement scripts were not changed, but the engine's views were made
again from a new engine run between the two placements, so the two
differ in the views as well. The sums of the second placement's inputs
are kept with its logs. The figures of the two placements are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, run C02
     - Before
     - After
   * - Worst setup slack, ``clk_core``, ps
     - 93.4
     - 81.8
   * - Worst setup slack, whole design, ps
     - -2,991.0
     - 81.8
   * - Setup TNS, whole design, ps
     - -98,596.4
     - 0
   * - Cells in the synthesized netlist
     - 14,689
     - 14,817
   * - Cells after placement
     - 17,043
     - 17,066
   * - Hold slack with ideal clocks, ps
     - 15.8
     - 15.4

4 Sign-off estimate
===================

The router's estimate of sign-off timing, which adds crosstalk and input
stacking, gave -96.0 ps (TNS -1,746.9 ps) on 8 endpoints after the fix.
All are register reads of the hit counters: from ``command_address`` of
the register bank to the counter snapshot, the read state and the read
enables of the four counter memories. On the worst, wires and buffers
take 816 of its 1,252 ps, over 196 um between its ends. Run C03 tried a
floorplan answer to it.

5 Not checked
=============

Clocks are ideal and the layout is not routed. The trial route found the
placement routable. The top's flip-flops are not yet swapped for scan cells,
and the engine's view was made before its scan chains were stitched, so
its ``scan_out`` pins have no arcs and the paths to ``scan_out[7:0]`` are
not timed. IR drop was not analysed. The stage reports of the second
placement are in this folder. The first placement's reports were
overwritten and its figures come from its log.
