.. ======================================================================
.. E09.rst
.. Run E09, first routed engine and whole sign-off
.. ======================================================================

===============================================
Run E09: First Routed Engine and Whole Sign-off
===============================================

1 Cause
=======

The engine flow stopped at placement, so the chains were not stitched,
no clock tree was built and there was no routed database, GDS or view of
a routed block. Sign-off could only run in its early form. The run adds
the back-end stages (scan chains, clock tree, routing, final database,
GDS) and writes the views from the final database. It used the netlist
and placement of run E08, which came out unchanged.

2 Stages
========

The stages are described in ``flow/rxe_engine/README.rst``, sections 7 to
9. Three choices were made on what the run showed.

The memories' clock pins stay on the clock net. Three trials of the tree
stage were run on the stitched placement, and their arrival times at SS
are listed below. In trials A and B the memory pins were taken off the
net before the tree was built and each was hung on a buffer of its own
beside a tree buffer after it. In trial C they were left on the net.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Trial
     - Memory clock pins
     - Register mean, ps
     - Memory pins, ps
   * - A
     - own buffer beside the nearest leaf buffer, RVT tree
     - about 300
     - 324 to 377
   * - B
     - own buffer aimed 50 ps ahead of the registers, LVT tree
     - 240.5
     - 224 to 318
   * - C
     - left on the clock net, LVT tree
     - 250.0
     - 248.6 to 262.4

The tree builder of the router balanced the memories with the registers
(trial C), and did not put them on a tree of their own ahead of the
registers. Trials A and B clocked them late, which costs hold at every
memory input. The stage now checks that every memory clock pin lies
within 30 ps of the registers' mean arrival and is driven by a tree
buffer, so that a builder that does otherwise is caught.

Setup and hold are repaired against the sign-off aim of the router. In
trial C, with plain timing, 895 endpoints missed hold at FF (worst -41.1
ps). With the aim, 3,054 endpoints missed (SI pins 2,080, memory inputs
839, D pins 135), because the aim hastens early edges by crosstalk. The
repair in one call of both setup and hold, with 40 ps and 5 ps of
margin, added 7,603 hold buffers. Repairs of setup and then hold in two
calls had left 2.1 ps of setup at SS, and the single call left 40.3 ps.

3 Result
========

The stage figures are listed below. Slack is the router's forecast of
sign-off (the aim) with derates and uncertainty from the engine SDC.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, run E09
     - Tree, before repair
     - Tree, repaired
     - Global route, repaired
     - Final, extracted
   * - Setup worst slack at SS, ps
     - -264.6
     - 40.3
     - 64.1
     - 76.1
   * - Setup TNS at SS, ps
     - -23,772.4
     - 0
     - 0
     - 0
   * - Hold worst slack at FF, ps
     - -50.1
     - 6.7
     - 6.8
     - 0.8
   * - Hold worst slack at SS, ps
     - -55.7
     - 21.2
     - 28.1
     - 20.3
   * - Cells, taps and fill excluded
     - 27,088
     - 36,267
     - 37,459
     - 37,459

The routed engine is described by the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure, run E09
     - Value
   * - Chains and their lengths
     - 8, seven of 1,198 flip-flops and one of 1,197
   * - Placed wire length after stitching (HPWL), um
     - 204,905.8, against 195,131.4 before
   * - Global route overflow
     - 0
   * - Detailed route markers
     - 0
   * - Wire length, um, and vias
     - 277,981 and 393,169
   * - Fill cells, and rows with a gap
     - 46,778 and 0 of 2,581
   * - Utilization
     - 62.6%, against 58.4% after placement

4 Sign-off
==========

The whole sign-off ran on the final DEF, the GDS and the synthesized
netlist in 28 minutes, from a private copy of the configuration whose
``[files]`` named this run's outputs. Its figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sign-off figure, run E09
     - Value
   * - Setup slack, func at SS
     - 0.164 ns
   * - Hold slack, worst of func and shift at every corner
     - 0.009 ns
   * - Clock pin slew at TT
     - 33.6 ps, limit 60 ps
   * - Port register skew at SS
     - 14.2 ps, limit 61 ps
   * - Power, workload at TT
     - 83.1 mW
   * - Static drop, VDD and VSS
     - 0.51% and 0.60%, limit 1.0%
   * - ``engine_gbps_at_847mhz``
     - 27.039, at least 27

The verdict was SIGNOFF FAIL. Slack, clocks, corners, parasitics, sdc,
constrained, exceptions, routing, drc, lvs, power, ir and goals met their
items, and failed only because their rows in ``signoff/pending`` now
have nothing under them. Structure failed on the same ground for its
rows of constant outputs and unread inputs. Electrical was open on
``payload_valid`` and ``table_valid``, which met logic with no buffer.
Bench, gatesim, coverage and mutants failed on the test ``reset_core``,
which fails on the RTL as well, as listed below.

::

    fail run/test=reset_core: BENCH FAIL [21584000] lane 0: verdict_valid 0 ready 1 while the core is in reset
    fail port_buffers: 2 ports meet logic with no buffer or pad between: payload_valid, table_valid

5 Not checked
=============

The timing of the shift mode in the flow's own report did not run, for
a fault of the make rule that was mended in run E10. Sign-off timed the
shift mode. The run was made in a build folder of its own, and paths in
the log excerpts are shown as ``build/``. The excerpts are in
``tools/logs/E09/``.
