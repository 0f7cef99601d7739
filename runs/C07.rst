.. ======================================================================
.. C07.rst
.. Run C07, cluster supply mesh and summed static drop
.. ======================================================================

=====================================================
Run C07: Cluster Supply Mesh and Summed Static Drop
=====================================================

1 Cause
=======

The whole sign-off of run C06 failed its static drop check far beyond the
2% share of the top in *Ocelot-RXE Match Cluster: Specification*, section
9. Its two items read as follows.

::

    fail drop/VDD: 27.297 % (at most 2), 191 mV at u_engine0 (122.022, 397.08)
    fail drop/VSS: 31.009 % (at most 2), 217 mV at u_engine0 (122.022, 396.696)

The drop was not a matter of bump distance. The worst point of VDD lies
7 um from the source at (116.14, 403) um. The M8 and M9 straps were
1.6 um wide at a pitch of 21.6 um for each net, so each net had 7% of
either layer, about 5.4 ohm a square. The standard cells of the strip
already dropped by up to 130 mV on VDD and 141 mV on VSS in the same
report.

The engines added the rest. The drop analysis draws the power of each
engine (83.1 mW, from the engine's own sign-off run) at the middle of its
19 M6 pin straps of each rail, and the report gives one voltage for the
whole engine. Every M7 strap of the top crosses every M6 strap of an
engine, so each engine had 399 vias of 6 cuts on VDD and 418 on VSS.
Most of the current still went through the one M7 strap at the middle.
The via currents into engine 0 of run C06 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Vias at the middle
     - Next M7 strap
     - All vias of the engine
   * - VDD
     - 66.5 mA at x = 121.804 um
     - 13.9 mA at x = 111.052 um
     - 121.2 mA
   * - VSS
     - 47.9 mA at x = 120.812 um
     - 13.8 mA at x = 131.564 um
     - 124.3 mA

That strap was fed from M8 crossings 21.6 um apart, along 0.544 um of M7.

2 Fix
=====

``flow/rxe_cluster/power.tcl`` now lays M8 and M9 at the 2 um width limit
of the rule deck, with 1 um or more between the nets. M9 keeps a pitch of
7.2 um, so every source point of ``signoff/rxe_cluster.toml`` still lies on
a strap of its net, and the sources were not changed. M8 has no source
and takes the closer pitch of 6.08 um. Over the engines, the engine grid
now lays M7 straps of its own at half the pitch of the strip, on the
positions of the cluster grid's straps and between them, with its own vias
to M8. The grid settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Run C06
     - Run C07
     - Share of the layer for each net
   * - M9
     - 1.6 um at 21.6 um
     - 2.0 um at 7.2 um
     - 7.4% to 27.8%
   * - M8
     - 1.6 um at 21.6 um
     - 2.0 um at 6.08 um
     - 7.4% to 32.9%
   * - M7 over the engines
     - 0.544 um at 10.752 um
     - 0.544 um at 5.376 um
     - 5.1% to 10.1%
   * - M7 over the strip
     - 0.544 um at 10.752 um
     - unchanged
     - 5.1%

The straps of both nets now take 2.18 um of every 10.752 um of M7 over
the engines, where top signals can only run north and south on M7, against
1.09 um before. With the spacing of wide straps, that is about a quarter of
the M7 tracks there instead of an eighth.

A macro grid with straps of its own replaces the cluster grid's straps of
that layer over the instance. The first routed run of this record set the
engine grid's M7 at the pitch of the strip, so the straps at the middle of
each engine were lost and the drop rose (table in section 3). The grid was
then laid again at the final pitch on that run's routed database, and the
final figures come from that layout.

3 Result
========

Every figure below is the worst drop of the ir check of ``signoff`` run
alone, from a private copy of ``signoff/rxe_cluster.toml`` whose
``[files]`` name the layout of the row. The check cannot judge a placed DEF
(its extraction finds no routed net), so every row is a routed layout. The
engines count 83.1 mW each in every row.

.. list-table::
   :header-rows: 1
   :widths: 30 26 11 11 22

   * - Layout
     - Grid
     - VDD, %
     - VSS, %
     - Output folder
   * - Run C06, final
     - run C06
     - 27.30
     - 31.01
     - ``build/signoff/h12-cluster``
   * - Run C06, final, grid laid again
     - M8 and M9 2 um at 7.2 um, M7 at 5.376 um everywhere
     - 5.89
     - 9.29
     - ``build/signoff/h-ir-exp-b2``
   * - Run C07, final
     - M8 at 6.08 um, engine M7 at 10.752 um
     - 8.68
     - 9.65
     - ``build/signoff/h-ir``
   * - Run C07, final, grid laid again
     - final ``power.tcl``
     - 5.92
     - 7.77
     - ``build/signoff/h-ir-grid``
   * - Same, bumps at 150 um
     - final ``power.tcl``
     - 12.75
     - 12.71
     - ``build/signoff/h-ir-grid-150``

The worst items of the last row read as follows.

::

    fail drop/VDD: 5.9166 % (at most 2), 41.4 mV at u_engine1 (122.022, 283.08)
    fail drop/VSS: 7.7687 % (at most 2), 54.4 mV at u_engine2 (122.022, 168.696)

The drop of the standard cells in the strip shows how much of it the mesh
itself gives, apart from the engines. In the last row of the
100 um pattern their worst drop was 28.9 mV on VDD and 22.4 mV on VSS
(4.1% and 3.2%), and their median 17.0 mV and 11.2 mV, so the mesh of
M8 and M9 alone already exceeds the 14 mV share. With M8 and M9 at the 2 um limit
of the deck, one source point of strap width for each bump leaves the
current to spread from a 2 um square of a layer of 0.4 ohm a square. In
a trial on the laid-again C06 layout with every bump taken as a 16 um pad
(points on each strap of its net under the pad, ``build/signoff/h-ir-exp-b2pad``),
the cells dropped by at most 17.5 mV on VDD and 11.1 mV on VSS, and the
engines still by 23.9 mV and 46.3 mV (3.41% and 6.62%). The rest is the
path into the middle of each engine, where VSS comes from bump columns 34
to 52 um away over M8 alone.

4 Summed drop
=============

``scripts/ir_sum.py`` adds the worst drop of the engine's own sign-off run
to the worst drop of the top at any engine, for each rail, and fails when a
sum passes the 3% of section 9. The engine's figure is the ``drop/VDD`` or
``drop/VSS`` item of its ``report.json``. The top's figure is the voltage of
the engine instances in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
the cluster run, taken over the supply in ``ir/VDD.log``, and the worst of
the four engines is kept. A missing report, item, file or line, a line that
does not parse, a count of engines other than four, or a cluster run whose
rail power is below four times the engine's own power gives ``FAIL`` and
exit 1. The last rule is there because a cluster run that loses the
engines' power reports a small drop and would otherwise pass.

The script was run on the engine's whole run of E10
(0.511% on VDD, 0.630% on VSS, 83.1 mW) and on each cluster run below.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Cluster run
     - Top at engines, VDD, %
     - Sum, VDD, %
     - Top at engines, VSS, %
     - Sum, VSS, %
   * - ``build/signoff/h-ir-grid``, 100 um
     - 5.917
     - 6.428
     - 7.769
     - 8.399
   * - ``build/signoff/h-ir-grid-150``, 150 um
     - 12.754
     - 13.265
     - 12.713
     - 13.343

Both bump patterns fail the sum by far, so the script exits 1 on the real
reports. Its cases in ``tests/cases/ir_sum`` are listed below. The cluster
case is a small set of reports written for the script, not a run.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Engine case
     - Content
     - Result with ``cluster``
   * - ``engine_good``
     - the engine's figures of its own run
     - PASS, exit 0
   * - ``engine_high``
     - 2.5% on VDD
     - FAIL at 3.471%, exit 1
   * - ``engine_no_vss``
     - no ``drop/VSS`` item
     - FAIL, exit 1

5 Not checked
=============

The top's drop is not within its 2% share on either rail, at the plan's
bump pattern or at the 150 um one.
Closing it needs either a bump model with the real pad size, which the
specification does not give, or a path into the engines that does not
end on the middle of their M6 straps. Neither was tried in the flow.

The final ``power.tcl`` was not run through the flow. Its figures come
from the grid laid again on the routed database of run C07, whose signal
wires were routed beside the earlier engine grid. The routing, drc and
antenna checks of sign-off were not run on any layout of this record,
the new M8 and M9 widths and the V7 arrays over the engines were not seen
by the rule deck, and the global route with the final M7 pitch over the
engines was not run. The flow's run of this record, with the earlier grid,
ended the global route with no overflow (M7 at 2.32% of its resource,
tightest area 100%) and the detailed route with no marker, and the timing
of its final stage was 71.4 ps of setup slack at SS and 5.7 ps of hold
slack at FF.

The engine views in ``build/rxe_engine`` were rebuilt with a new engine
outline while this run was made, so the run and its sign-off
configurations took the engine of runs E10 and C06 from ``build/h10``,
whose views and GDS have the same content, and name its own-run power of
83.1 mW under ``[power]``. The sign-off runs read the testbench and RTL of
commit ea8a757, whose engine files match the engine's own run. The
pending row of the ir check in ``signoff/pending`` still holds the C06
figures.
