.. ======================================================================
.. E10.rst
.. Run E10, port buffers and the reference routed engine
.. ======================================================================

======================================================
Run E10: Port Buffers and the Reference Routed Engine
======================================================

1 Cause
=======

The whole sign-off of run E09 left the electrical check open on two
input ports, ``payload_valid`` and ``table_valid``, each of which met an
AND3 gate with no buffer between. Every other input port meets
registers, buffers or inverters alone. The flow's own timing report of the shift mode had not
run, because its make rule passed the stamp file where the database
belonged.

2 Fix
=====

The scan chain stage now puts a ``BUFx2`` on every input port whose net
reaches logic, and not only registers, buffers or inverters, and keeps
it from later repairs. The clock and the two ports held by case analysis
(``scan_en``, ``test_mode``) are left out. Every back-end stage checks
that no such port is left without its buffer. The make rule of the shift
report now names the final database. The global route reports its
congestion table, and the GDS is written without time stamps, so that
the same layout gives the same file.

3 Result
========

The stage figures are listed below. Slack is the router's forecast of
sign-off (the aim) with derates and uncertainty from the engine SDC.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, run E10
     - Tree, before repair
     - Tree, repaired
     - Global route, repaired
     - Final, extracted
   * - Setup worst slack at SS, ps
     - -264.6
     - 74.2
     - 49.1
     - 65.9
   * - Setup TNS at SS, ps
     - -23,772.9
     - 0
     - 0
     - 0
   * - Hold worst slack at FF, ps
     - -50.1
     - 5.1
     - 6.3
     - 2.2
   * - Cells, taps and fill excluded
     - 27,090
     - 36,501
     - 37,824
     - 37,824

The routed engine is compared with run E09 below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run E09
     - Run E10
   * - Input ports meeting logic without a buffer
     - 2
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Detailed route markers
     - 0
     - 0
   * - Wire length, um
     - 277,981
     - 279,574
   * - Vias
     - 393,169
     - 396,757
   * - Buffers among the cells
     - 11,483
     - 11,672
   * - Fill cells
     - 46,778
     - 46,374
   * - Utilization
     - 62.6%
     - 62.7%

The global route ended as listed below.

::

    Total          3185198        496017           15.57%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (160.7, 22.8) (163.0, 25.1) um: 114% of what detailed routing can fill; 0.5% of the die is above 100%.

The self-test of the back-end checks passed 17 of 17 cases on the final
engine, among them a cut chain, a forked chain, swapped chain outputs, a
chain through a named synchronizer, a port whose buffer was bypassed, a
filler taken out, a router marker, a missing marker report and a memory
clock pin moved onto the clock port.

4 Sign-off
==========

The whole sign-off ran in 26 minutes on this run's final DEF, GDS and the
synthesized netlist, from a private copy of the configuration whose
``[files]`` named them. Its figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sign-off figure, run E10
     - Value
   * - Setup slack, func at SS
     - 0.162 ns
   * - Hold slack, worst of func and shift at every corner
     - 0.007 ns, at FF
   * - Clock pin slew at TT
     - 34.1 ps, limit 60 ps
   * - Port register skew at SS
     - 13.9 ps, limit 61 ps
   * - Signal nets, opens, shorts, rule markers
     - 38,946, 0, 0, 0
   * - Power, workload at TT
     - 83.1 mW
   * - Static drop, VDD and VSS
     - 0.51% and 0.63%, limit 1.0%
   * - ``engine_gbps_at_847mhz``
     - 27.042, at least 27

The worst paths of the slack check are listed below.

::

    setup/func/SS  0.1618 ns, u_correlation.g_last_hit[1].u_last_hit.u_macro/rdata_out[0] to u_correlation.g_last_hit[0].u_last_hit.u_macro/wen_in
    hold/func/FF   0.007482 ns, u_queue.g_entry[14].entry[67]$_DFF_P_/QN to u_queue.g_entry[15].entry[67]$_DFF_P_/SI
    hold/shift/SS  0.029639 ns, u_queue.g_entry[16].entry[130]$_SDFF_PP0_/QN to u_queue.g_entry[20].entry[130]$_SDFF_PP0_/SI

The verdict was SIGNOFF FAIL. Electrical now met all its items. The
checks that failed only because their rows in ``signoff/pending`` have
nothing under them are structure (its rows of constant outputs and
unread inputs), routing, parasitics, corners, slack, clocks, electrical,
sdc, constrained, exceptions, drc, lvs, power, ir and goals. Bench,
gatesim, coverage and mutants failed on the test ``reset_core``, which
fails on the RTL as well. The check record was open, because
``runs/signoff.csv`` has no row for the engine yet.

5 Default build
===============

The run was made in a build folder of its own and then once more in
``build/``. The final DEF, the netlist, the abstract and the three
timing views came out byte for byte equal, and the GDS too once the
time stamps were left out. A second sign-off with ``--only
drc,lvs,routing,slack`` ran on the outputs in ``build/rxe_engine/final``
in 12 minutes, and each of the four checks met all its items but the
stale pending row. Its figures were those of section 4 (setup slack
0.1618 ns, hold slack 0.007482 ns, wire length 279,570 um).

6 Not checked
=============

Sign-off does not trace the scan chains, and no flush of the chains was
simulated. The chain check of the flow traces them by their nets. The
scan outputs were left out of the equivalence and RTL checks of
sign-off, which compare with ``scan_en`` and ``test_mode`` at 0. Paths
in the log excerpts are shown as ``build/``. The excerpts are in
``tools/logs/E10/``.
