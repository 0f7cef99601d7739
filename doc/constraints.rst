.. ======================================================================
.. constraints.rst
.. Timing constraints of the engine and the cluster top
.. ======================================================================

==============================================
Ocelot-RXE Match Cluster: Timing Constraints
==============================================

1 Clocks
========

Each level has one SDC file, ``constraints/rxe_engine.sdc`` for the engine
and ``constraints/rxe_cluster.sdc`` for the cluster top, and each file serves
both sign-off modes. Times are in ps and loads in fF, the units of the kit's
Liberty. The clocks are listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 26 14 28

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Levels
   * - ``clk_core``
     - port ``clk_core``
     - 1220 ps (820 MHz), 1180 ps (847 MHz) after the timing ECO
     - 10000 ps
     - engine and cluster
   * - ``clk_reg``
     - port ``clk_reg``
     - 10000 ps
     - 10000 ps
     - cluster

The two clocks are asynchronous. Every clock has a setup uncertainty of 35 ps
and a hold uncertainty of 8 ps. Cell and net delays are derated by 5% early
and late. The memory macros ``fakeram_256x64`` and ``fakeregfile_128x64``
have a typical view only, so their cell delays are derated by 10% early and
late instead.

2 Modes and settings
====================

The mode fixes the test inputs by case analysis and sets the core period, as
listed below.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_core`` period
   * - func
     - 0
     - 0
     - ``PERIOD_PS``, 1220 ps by default
   * - shift
     - 1
     - 1
     - 10000 ps

Both files read the settings below. Each is taken from a Tcl variable of that
name, else from the environment, else from its default. Sign-off sets
``SIGNOFF_MODE`` for each of its modes and passes ``PERIOD_PS`` from its
``period_ps`` entry, so ``-D period_ps=1180`` times the ECO. The layout flow
sets ``PORT_DRIVERS`` to 0 for the engine's timing views.

.. list-table:: Settings
   :header-rows: 1
   :widths: 18 12 70

   * - Variable
     - Default
     - Use
   * - ``SIGNOFF_MODE``
     - func
     - mode, ``func`` or ``shift`` (any other value stops the SDC)
   * - ``PERIOD_PS``
     - 1220
     - ``clk_core`` period in func, 1180 for the 847 MHz timing ECO
   * - ``PORT_DRIVERS``
     - 1
     - Engine only. 0 leaves out the driving cells for the timing views
       that the cluster reads, because an abstract counts the driving cell
       into every arc.

3 Cluster ports
===============

Port budgets are the delays outside the block, counted from the mean clock
arrival at the block's registers by ``at_mean_arrival``, which the SDC
sources from sign-off (``/opt/signoff/sdc.tcl``). Before the clock tree is
built they count from the ideal clock. The minimum external delay is 0 on
every port. The cluster budgets are listed below, with the figures at a
1220 ps core period.

.. list-table:: Cluster port budgets
   :header-rows: 1
   :widths: 30 10 6 18 18 18

   * - Ports
     - Clock
     - Dir
     - Outside, max
     - Driver
     - Load
   * - ``ingress<n>_valid``, ``_start``, ``_end``, ``_bytes``, ``_flow``,
       ``_data``
     - clk_core
     - in
     - 45%, 549 ps
     - BUFx4
     -
   * - ``ingress<n>_ready``
     - clk_core
     - out
     - 45%, 549 ps
     -
     - 4 fF
   * - ``verdict<n>_valid``, ``_flow``, ``_action``
     - clk_core
     - out
     - 50%, 610 ps
     -
     - 15 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - clk_reg
     - in
     - 40%, 4000 ps
     - BUFx4
     -
   * - ``reg_ack``, ``reg_rdata``
     - clk_reg
     - out
     - 40%, 4000 ps
     -
     - 10 fF
   * - ``scan_in[7:0]``
     - clk_core
     - in
     - 40%, 488 ps (4000 ps in shift)
     - BUFx4
     -
   * - ``scan_out[7:0]``
     - clk_core
     - out
     - 40%, 488 ps (4000 ps in shift)
     -
     - 10 fF
   * - ``scan_in[8]``
     - clk_reg
     - in
     - 40%, 4000 ps
     - BUFx4
     -
   * - ``scan_out[8]``
     - clk_reg
     - out
     - 40%, 4000 ps
     -
     - 10 fF
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``scan_en``, ``test_mode``
     -
     - in
     - none
     - BUFx4
     -

Scan chains 0 to 7 run on ``clk_core`` and chain 8 on ``clk_reg``, so each
scan port is timed against its chain's clock. BUFx4 stands for
``BUFx4_ASAP7_75t_R``.

4 Engine ports
==============

The engine's west ports carry the cluster's west budget plus the top's path
to the engine. The cluster pins leave 45% of the period outside. Between a
pin and the engine port sit a port buffer and about 10 um of wire. A BUFx4
at the SS corner driving 2.2 fF (the wire and the engine's input buffer)
takes 35 ps rising and 42 ps falling, 44 ps with the 5% derate. These figures are from
OpenSTA on the kit's SS RVT Liberty with a 15 ps input slew. The wire
(0.32 kohm and 1.7 fF at the kit's per-micron values) adds under 1 ps. The
engine port therefore sees 0.45 T + 45 ps outside, which is 594 ps at a
1220 ps period and 576 ps at 1180 ps.

On the east edge the top side of each engine port is a flip-flop and a short
wire, so each side has half the period. ``rst_core_n`` comes from the
cluster's reset synchronizer and runs to all four engines, while inside the
engine it meets one flip-flop at the port. It is timed as a normal input, and
the top gets 60% of the period. The load on every engine output is a top
port buffer or flip-flop input (0.5 fF) behind about 10 um of wire (1.7 fF),
rounded to 2.5 fF. The engine budgets are listed below, with the figures at
1220 ps.

.. list-table:: Engine port budgets
   :header-rows: 1
   :widths: 34 6 30 14 16

   * - Ports
     - Dir
     - Outside, max
     - Driver
     - Load
   * - ``payload_valid``, ``_start``, ``_end``, ``_bytes``, ``_flow``,
       ``_data``
     - in
     - 45% + 45 ps, 594 ps
     - BUFx4
     -
   * - ``payload_ready``
     - out
     - 45% + 45 ps, 594 ps
     -
     - 2.5 fF
   * - ``table_valid``, ``_select``, ``_index``, ``_data``
     - in
     - 50%, 610 ps
     - BUFx4
     -
   * - ``verdict_*``, ``hit_*``, ``alert_*``
     - out
     - 50%, 610 ps
     -
     - 2.5 fF
   * - ``rst_core_n``
     - in
     - 60%, 732 ps
     - BUFx4
     -
   * - ``scan_in[7:0]``
     - in
     - 40%, 488 ps (4000 ps in shift)
     - BUFx4
     -
   * - ``scan_out[7:0]``
     - out
     - 40%, 488 ps (4000 ps in shift)
     -
     - 2.5 fF
   * - ``clk_core``, ``scan_en``, ``test_mode``
     - in
     - none
     - BUFx4
     -

The engine has a single clock and no exception but the case analysis of
section 2.

5 Cluster exceptions
====================

No clock groups and no full false paths are set, so every crossing and every
asynchronous input keeps a bound. Each direction of the register port
crossing is bounded by ``set_max_delay -ignore_clock_latency``, and its hold
check is removed by ``set_false_path -hold``. The exceptions are listed
below.

.. list-table:: Cluster exceptions
   :header-rows: 1
   :widths: 26 16 58

   * - Paths
     - Bound
     - Reason
   * - ``clk_reg`` to ``clk_core``
     - one core period, 1220 ps
     - Request level, access fields and the register reset. The access
       fields are launched on the same ``clk_reg`` edge as the request, and
       the bank takes them at least two ``clk_core`` edges after the
       request can first reach its synchronizer, so one core period keeps
       them settled. No hold relation exists between the clocks.
   * - ``clk_core`` to ``clk_reg``
     - one core period, 1220 ps
     - Acknowledge level, read data and the core reset. The read data is
       held from the acknowledge and is taken after the acknowledge has
       passed its two-stage synchronizer.
   * - from ``rst_core_n``
     - one core period, 1220 ps
     - The pin is asynchronous. It clears the synchronizer's two stages at
       once, and in shift mode the bypass takes it to the logic. Release
       is synchronized, so no removal or hold check is made.
   * - from ``rst_reg_n``
     - one core period, 1220 ps
     - As ``rst_core_n``, in the ``clk_reg`` domain.
   * - ``rst_reg_n`` to ``reg_ack``, ``reg_rdata``
     - one ``clk_reg`` period, 10000 ps, of which 6000 ps inside
     - The register reset drops ``reg_ack`` and ``reg_rdata`` without
       waiting for a ``clk_reg`` edge. The host sees them low within one
       ``clk_reg`` period of the pin, its own 40% included.

In shift mode the core period, and so every bound of one core period, is
10000 ps.

6 Flat timing
=============

Sign-off times each level alone, and the cluster top sees the engines through
their Liberty views, so paths that cross an engine port are only estimated
there. ``scripts/flat_timing.tcl`` times the cluster flat. The top's routed
netlist is linked with the engine's routed netlist in each of the four copies,
and the engine's parasitics are read once for each copy (``read_spef -path``)
beside the top's own. The constraints are those of ``rxe_cluster.sdc``, so
the derates and uncertainties are as in section 1. One corner is loaded in
each session, as in sign-off. The sessions are listed below.

.. list-table:: Flat timing sessions
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - Corner
     - Checks
   * - func
     - SS
     - setup and hold
   * - func
     - FF
     - hold
   * - shift
     - SS
     - setup and hold
   * - shift
     - FF
     - hold

A session passes when every slack is at least 0, and it lists the worst paths
through an engine port apart. It fails when a flip-flop has no clock or when a
driver with loads has no parasitics, because either would hide paths.

``scripts/clock_tree_check.tcl`` reads the same design in ``func`` at SS and
FF. It gives the clock arrival at every flip-flop of each level, and holds the
flip-flops on both sides of every engine data port to within 5% of the period
or 30 ps of their mean, whichever is larger. This is the bar that sign-off
sets for the registers on the port paths of one level. The specification
sets no skew limit across the levels.
