.. ======================================================================
.. C06.rst
.. Run C06, first routed cluster
.. ======================================================================

=====================================
Run C06: First Routed Cluster
=====================================

1 Cause
=======

The cluster flow ended at placement (run C05). The top's scan ports were
not connected to its scan flip-flops, no clock tree was built, nothing
was routed, and there was no final database or GDS for sign-off.

2 Fix
=====

2.1 Stages
----------

The cluster has the four back-end stages of the engine, and each reads
the database of the stage before it. The engines enter every stage by
their abstract and by their timing views at SS, TT and FF, and the GDS
by their own layout. The stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Script
     - Work
   * - ``cluster-scan-chains``
     - ``flow/rxe_cluster/scan_chains.tcl``
     - chains stitched by location, ``scan_en`` tree, keep-out at the
       register file pin edges
   * - ``cluster-cts``
     - ``flow/rxe_cluster/cts.tcl``
     - trees of ``clk_core`` and ``clk_reg``, memories on the register
       tree, setup and hold repair
   * - ``cluster-route``
     - ``flow/rxe_cluster/route.tcl``
     - global route on M2 to M7, repair, fill, detailed route
   * - ``cluster-final``
     - ``flow/rxe_cluster/finish.tcl``, ``routed_timing.tcl``
     - final database, DEF and netlist, extracted timing in both modes
   * - ``cluster-gds``
     - ``flow/common/stream.py``, ``flow/common/merge_blocks.py``
     - GDS with each engine merged from its own GDS

2.2 Scan chains
---------------

Top chain n (0 to 7) runs from ``scan_in[n]`` through chain n of engines
0 to 3, as the RTL joins them, and then through a segment of ``clk_core``
flip-flops of the top to ``scan_out[n]``. The segments start at the south
edge of engine 3 and are walked north to the scan outputs. Chain 8 holds
the 85 ``clk_reg`` flip-flops of the register front end. The clock of
each flip-flop is traced from its clock port through buffers and clock
gates. The synchronizer stages stay plain and are on no chain. The
chain check of each stage traces every chain through the engines' scan
pins and fails on a flip-flop of the wrong clock. Its report on the final
database is given below.

::

    chains 9, top scan flip-flops 4049, on chains 4049, faults 0
    chain 0: 4 engines,   496 top flops on clk_core, ends at scan_out[0]
    chain 7: 4 engines,   495 top flops on clk_core, ends at scan_out[7]
    chain 8: 0 engines,    85 top flops on clk_reg, ends at scan_out[8]

2.3 Clock tree
--------------

The tree builder sees the engines' clock pins with the latency of their
views (214.9 ps at SS at the smallest slew), and balances them with the
top's registers. The memories of the strip are taken off the root before
the build, because the builder would put them on the engines' macro
tree. Each memory then gets a ``BUFx12f`` of its own, fed from the net
ahead of one of the eight nearest leaf buffers or the net above it,
whichever clocks the memory nearest the registers' mean. The feeds are
picked again after repair. A memory pin joined to a leaf net itself was
clocked 40 to 80 ps late in a trial. The balance after the tree is given
below, as the engine's registers (clock pin plus view latency) against
the mean of the top's ``clk_core`` registers at SS.

::

    view rxe_engine_ss.lib, engine clock latency 214.9 ps, top clk_core register mean 601.1 ps
    u_engine0  pin   382.3 ps, registers   597.2 ps, against the top's mean    -3.9 ps
    u_engine1  pin   364.3 ps, registers   579.2 ps, against the top's mean   -21.9 ps
    u_engine2  pin   382.9 ps, registers   597.8 ps, against the top's mean    -3.3 ps
    u_engine3  pin   390.7 ps, registers   605.6 ps, against the top's mean    +4.5 ps

Setup is repaired at SS with a 40 ps margin and hold at every corner, as
in the engine, both after the tree and on the global routes.

2.4 Register file pins
----------------------

The pins of ``fakeregfile_128x64`` stand 144 nm apart on its west edge.
With the files on the 48 nm grid of M5 and cells up to 1 um from them,
the detailed route ended with 1,259 markers, nearly all within 0.1 um of
their pin edges. Each file now stands half an M5 pitch east of that grid,
as its pins lie in the engine, and cells are kept 2 um from its pin edge
until the fill. A route in a scratch session of the earlier tree stage,
with the keep-out in place and the files shifted, ended with no marker. The full stage ended with one
marker at ``wdata_in[61]`` of the engine 3 file, beside a VSS strap of the
file, so the nets of the markers and of the file pins within 1 um of them
lose their wires and are routed again, for up to three rounds. One round
of 12 nets cleared it.

3 Result
========

The stage figures are listed below. Slack is the router's forecast of
sign-off with derates and uncertainty from the cluster SDC, in the func
mode.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure, run C06
     - Tree, before repair
     - Tree, repaired
     - Global route, repaired
     - Final, extracted
   * - Setup worst slack at SS, ps
     - -351.0
     - -3.9
     - 5.6
     - 35.0
   * - Setup TNS at SS, ps
     - -12,035.9
     - -5.5
     - 0
     - 0
   * - Hold worst slack at FF, ps
     - -58.1
     - -4.4
     - 5.4
     - -0.6
   * - Cells, taps and fill excluded
     - not counted
     - 21,316
     - 24,540
     - 24,540

The routed cluster is compared with the placed cluster of run C05 below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run C05
     - Run C06
   * - Setup slack after placement, ideal clocks, ps
     - 62.4
     - 52.4
   * - Sign-off estimate after placement, ps
     - -294.1
     - -270.5
   * - Scan chains stitched
     - 0 of 9
     - 9 of 9
   * - Global route overflow
     - not run
     - 0
   * - Detailed route markers
     - not run
     - 0
   * - Buffers among the cells
     - not counted
     - 8,166
   * - Fill cells
     - not run
     - 57,719
   * - Utilization
     - 81.3%
     - 81.7%

The global route ended as listed below.

::

    Total          8023308        409064            5.10%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (264.5, 242.8) (266.8, 245.1) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

The worst setup path of ``clk_core`` at SS starts at
``u_hit_counters.g_engine[1].carry3_high[1]`` and ends at ``wdata_in`` of
that engine's counter file. It is logic (22 gates, about 900 ps), the
increment of the high word, and the 40 ps margin was not reached on it
after the tree or the global route. The worst hold path at FF, -0.6 ps,
ends at ``wdata_in[54]`` of the engine 2 counter file, whose clock the
feed picked at SS puts 41 ps after its launching flip-flop at FF. The
``clk_reg`` group has 5,344 ps of setup slack.

4 Sign-off
==========

The whole sign-off ran from a private copy of the configuration whose
``[files]`` named this run's synthesized netlist, final DEF and GDS,
with ``-j 4``. The worst slack of each mode and corner, read from its
path reports, is listed below in ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
     - Worst setup path
   * - func
     - SS
     - 0.1200
     - 0.0438
     - ``ingress3_data[29]`` to ``u_engine3``
   * - func
     - TT
     - 0.3062
     - 0.0230
     -
   * - func
     - FF
     - 0.4027
     - 0.0145
     -
   * - shift
     - SS
     - 4.6046
     - 0.0438
     -
   * - shift
     - TT
     - 4.8034
     - 0.0230
     -
   * - shift
     - FF
     - 4.8520
     - 0.0145
     -

The worst hold paths at FF end at ``u_register_port.command_data[8]``
(from ``reg_wdata[8]``) and at ``u_hit_counters.read_count[58]``.

The checks of structure, crossings, electrical, parasitics, slack,
corners, lvs, exceptions, constrained, clocks and sdc met every item but
their rows in ``signoff/pending``, which now have nothing under them.
Placement, size, design, grid, equiv, rtl and bench passed, and power
met its items on a passing workload run, each engine counted at the
83.1 mW of its own run. The static drop failed by far, as listed below,
while its pending row still names a workload that no longer fails.

::

    fail drop/VDD: 27.297 % (at most 2), 191 mV at u_engine0 (122.022, 397.08)
    fail drop/VSS: 31.009 % (at most 2), 217 mV at u_engine0 (122.022, 396.696)

Routing, drc, levels, goals, gatesim, coverage, mutants and the record
had not reported when this record was written.

5 Not checked
=============

The shift-mode session of the flow stopped on 6 unconstrained endpoints,
the first ``core_reset_n$_DFF_P_/D``, which are reached only from the
reset pins through the test bypass, so ``final/shift_timing.rpt`` was not
written. Its figures before the stop were 4,323.1 ps of setup slack at
SS and -0.6 ps of hold slack at FF. Sign-off does not trace the scan
chains, and no flush of the chains was simulated. The 2 um keep-out and
the half-pitch shift were only tried together on the full flow. The run
was made in a build folder of its own, with the engine's views and GDS
of ``build/rxe_engine``. Paths in the log excerpts are shown as
``build/``. The excerpts are in ``tools/logs/C06/``.
