.. ======================================================================
.. integration.rst
.. Placing and connecting the cluster on the chip
.. ======================================================================

============================================
Ocelot-RXE Match Cluster: Integration Notes
============================================

1 Outline and placement
=======================

The cluster ``rxe_cluster`` is placed on the chip as one hard block. Its
four engines stand in a column with engine 0 at the north, and the top's
logic and memories fill a 38 um strip along the east edge. Payload enters
on the west edge, verdicts leave on the east edge, and the register port,
clocks, resets and test pins are on the north edge. The south edge has no
pins. Unless a figure names another run, the layout figures come from
the layouts of the release 1.2 sign-off (record S29), which are E13 for
the engine and C14 for the cluster at 820 MHz, and their ECO (run X04) at
847 MHz. The layouts of release 1.3 (E16, C15 and ECO X05, record S33)
are built by the same flow on the same outlines, pins, macros and straps,
and their own figures are in the README and that record. The ECO moves
no pin, strap or macro. The outline is listed below.

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - size
     - 303.2 x 483.88 um (146,712 um2)
   * - origin
     - south-west corner, (0, 0) of the block
   * - orientation
     - R0, never mirrored
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, a mesh over the whole outline
   * - signal pins
     - M4 on the west and east edges, M5 on the north edge
   * - supply pins
     - ``VDD`` and ``VSS``, 50 north-south M9 straps each, 2 um wide at a
       6 um pitch, from y = 0.531 um to y = 483.309 um in layout C14

The cluster uses every layer from M1 to M9 over its whole outline, so no
chip wire may cross it. Its pins stand on the outline and are reached
from outside on their own layer. A spacing between the outline and the
chip's own cells and wires has not yet been set.

The cluster's origin must stand on a VDD bump of the lattice in section 6,
and the cluster must not be mirrored (specification, section 9.2). The
static drop depends on where the lattice falls on the cluster, and
sign-off judges only this registration. The drop has been analysed only
with the cluster in R0, so a rotated cluster has no figure either.

The engines are fixed inside the cluster at the origins below, on the
48 nm pitch of M4, each in R0.

.. list-table:: Engine origins
   :header-rows: 1
   :widths: 25 25 25 25

   * - Engine
     - x (um)
     - y (um)
     - Lane
   * - ``u_engine0``
     - 4.032
     - 367.920
     - 0
   * - ``u_engine1``
     - 4.032
     - 246.912
     - 1
   * - ``u_engine2``
     - 4.032
     - 125.952
     - 2
   * - ``u_engine3``
     - 4.032
     - 4.992
     - 3

2 Pins
======

The cluster has 523 signal pins. Every pin is 0.084 x 0.024 um on M4 on
the west and east edges, and 0.024 x 0.084 um on M5 on the north edge.
Lane ``n`` (0 to 3) of the west edge feeds engine ``n`` and lane ``n`` of
the east edge carries its verdicts, so lane 0 is the northmost lane on
both edges. The pins are listed below by edge, one row for each bus.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 26 8 7 8 13 38

   * - Bus
     - Width
     - Dir
     - Edge
     - Clock
     - Order
   * - ``ingress<n>_valid``
     - 1
     - in
     - west
     - ``clk_core``
     - level with the engine pin that it feeds
   * - ``ingress<n>_ready``
     - 1
     - out
     - west
     - ``clk_core``
     - as above
   * - ``ingress<n>_start``
     - 1
     - in
     - west
     - ``clk_core``
     - as above
   * - ``ingress<n>_end``
     - 1
     - in
     - west
     - ``clk_core``
     - as above
   * - ``ingress<n>_bytes[2:0]``
     - 3
     - in
     - west
     - ``clk_core``
     - as above
   * - ``ingress<n>_flow[15:0]``
     - 16
     - in
     - west
     - ``clk_core``
     - as above
   * - ``ingress<n>_data[31:0]``
     - 32
     - in
     - west
     - ``clk_core``
     - as above
   * - ``verdict<n>_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - in the order of the engine's verdict pins
   * - ``verdict<n>_flow[15:0]``
     - 16
     - out
     - east
     - ``clk_core``
     - as above
   * - ``verdict<n>_action[31:0]``
     - 32
     - out
     - east
     - ``clk_core``
     - as above
   * - ``clk_core``
     - 1
     - in
     - north
     -
     - over the clock pin of engine 0
   * - ``scan_en``, ``test_mode``
     - 2
     - in
     - north
     -
     - over the engine 0 pins of the same name
   * - ``scan_in[7:0]``
     - 8
     - in
     - north
     - ``clk_core``
     - over the engine 0 pins of the same name
   * - ``rst_core_n``, ``clk_reg``, ``rst_reg_n``
     - 3
     - in
     - north
     -
     - strip row, first three in this order
   * - ``reg_req``, ``reg_write``
     - 2
     - in
     - north
     - ``clk_reg``
     - strip row, in this order
   * - ``reg_addr[15:0]``
     - 16
     - in
     - north
     - ``clk_reg``
     - strip row, bit 0 westmost
   * - ``reg_wdata[31:0]``
     - 32
     - in
     - north
     - ``clk_reg``
     - strip row, bit 0 westmost
   * - ``reg_ack``
     - 1
     - out
     - north
     - ``clk_reg``
     - strip row
   * - ``reg_rdata[31:0]``
     - 32
     - out
     - north
     - ``clk_reg``
     - strip row, bit 0 westmost
   * - ``scan_in[8]``
     - 1
     - in
     - north
     - ``clk_reg``
     - strip row
   * - ``scan_out[8:0]``
     - 9
     - out
     - north
     - ``clk_core``, bit 8 ``clk_reg``
     - strip row, bit 0 westmost, last in the row

Each west pin stands level with the engine payload pin that it feeds, so
the bits of a lane lie in the order of the engine's pins and not in bit
order. The east pins of a lane keep the order of the engine's verdict
pins and are moved together, where needed, into the part of the engine's
height that no strip memory covers. In layout C14 the east pins of lanes
1 to 3 stand level with their engine pins. Level with engine 0 the
verdict pins would reach y = 442.236 um, above the window, so the east
pins of lane 0 are moved 6.384 um south together. The northmost of them
stands 0.004 um above the window, because the shift was rounded to the
M4 track. On the north edge, the pins that enter engine 0 from the north
stand over their engine pins. All other north pins form one row over the
east strip, 0.336 um apart, in the order of the table above.

The engine flow places the engine's pins from the engine's netlist, so
every cluster pin that faces an engine pin is fixed only together with
the engine, and a rebuilt engine can move it within its window. The
windows below follow from the floorplan. The extents give the pin
centres in the final DEF of layout C14. The chip takes the positions from
the hand-off's abstract rather than from this table.

.. list-table:: Pin windows and extents by lane, y (um)
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Lane
     - West window
     - West pins, C14
     - East window
     - East pins, C14
   * - 0
     - 367.920 to 478.890
     - 369.948 to 452.028
     - 402.520 to 435.848
     - 407.916 to 435.852
   * - 1
     - 246.912 to 357.882
     - 248.940 to 331.020
     - 281.512 to 357.882
     - 293.292 to 321.228
   * - 2
     - 125.952 to 236.922
     - 127.980 to 210.060
     - 160.552 to 236.922
     - 172.332 to 200.268
   * - 3
     - 4.992 to 115.962
     - 7.020 to 89.100
     - 39.592 to 115.962
     - 51.372 to 79.308

The west window of a lane is the height of its engine. The east window
leaves 1 um to the hit counter memory at the south end of each engine
and, in lane 0, to the alert log memory at the north end. The north pins
stand as listed below. Only the strip row is fixed by the outline alone.

.. list-table:: North pins, x (um)
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Window
     - Layout C14
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - over engine 0, 4.032 to 263.232
     - 6.060, 178.188, 194.412 to 195.276
   * - ``clk_core``
     - 118.032 to 126.032, where the engine's clock pin is held
     - 125.964
   * - strip row, ``rst_core_n`` to ``scan_out[8]``
     - 266.220 to 298.140, fixed
     - 266.220 to 298.140

3 Clocks, resets and test
=========================

The cluster has two clocks, which are asynchronous to each other. The
register port crosses between them inside the cluster (interface,
section 4), so the chip needs no phase relation between them. The clocks
are listed below.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Period, functional
     - Period, shift
     - Domain
   * - ``clk_core``
     - 1.22 ns (820 MHz), 1.18 ns (847 MHz) after the timing ECO
     - 10 ns
     - engines and all top logic but the register front end, scan
       chains 0 to 7
   * - ``clk_reg``
     - 10 ns (100 MHz)
     - 10 ns
     - register port front end, scan chain 8

Every port budget in section 5 counts from the mean arrival of the
port's clock at the cluster's registers, so the chip's clock tree is
balanced against that arrival. The hand-off constraints (section 8) name
a reference register at that arrival. In layout C14, on the parasitics
of the sign-off runs S29 and S30, the mean arrival of ``clk_core`` at SS
is 530.7 ps at the top's registers and 510.3 to 517.2 ps at each
engine's registers (``make clock-tree-check``). Each engine's clock pin
has a buffer of its own ahead of it, chosen by the layout flow to bring
the engine's registers near the top's. The arrival of ``clk_reg`` at the
top's registers is 140.6 ps at SS.

Each clock has a reset, asserted low, as listed below. The effect of each
reset is given in full in the interface specification, section 8.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 26 30 30

   * - Reset
     - Release
     - Clears
     - Leaves as they are
   * - ``rst_core_n``
     - two-stage synchronizer in ``clk_core``, every core flip-flop on
       the same edge
     - packets in flight, event queues, hit counters, the alert log
       (``ALERT_HEAD``, ``ALERT_TAIL``, ``ALERT_DROPPED``) and ``SCRATCH``
     - tables, checker settings and the ``TABLE_*`` registers
   * - ``rst_reg_n``
     - two-stage synchronizer in ``clk_reg``
     - the register front end, with ``reg_ack`` low and no request taken
     - the core, which completes an access it has begun without an
       acknowledge

Both resets are asserted asynchronously at the pin. Each pin must be held
low for at least 40 ns, four ``clk_reg`` cycles, so that both domains see
it. ``ingress<n>_ready`` falls as the core reset is asserted, and
``verdict<n>_valid`` falls within 2 ``clk_core`` cycles. After the release
``ingress<n>_ready`` rises within 4 ``clk_core`` cycles, and register
requests are taken from the 32nd cycle on. The register reset drops
``reg_ack`` and ``reg_rdata`` without waiting for a ``clk_reg`` edge, and
the host sees them low within one ``clk_reg`` period of the pin.

The test pins set the mode as listed below. Both are 0 in functional use.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Behaviour
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - every chain shifts one bit a clock, both clocks at 100 MHz

With ``test_mode`` high both reset synchronizers are bypassed and the
reset pins act directly on the logic, so the tester controls reset. The
tester holds the reset pins while the chains shift and changes them only
on a clock edge of their own domain.

4 Scan chains
=============

Every flip-flop but the synchronizer stages is on a scan chain. The
engine has 8 chains. The cluster has 9, because its ``clk_reg``
flip-flops take a chain of their own so that no chain mixes clocks.
Chain ``n`` (0 to 7) of the cluster enters engine 0 from the north,
passes chain ``n`` of engines 0 to 3 in turn, leaves engine 3 at its
south edge and returns north through a segment of the top's ``clk_core``
flip-flops. Chain 8 holds the top's ``clk_reg`` flip-flops alone. The
chains are listed below.

.. list-table:: Cluster scan chains
   :header-rows: 1
   :widths: 10 12 18 18 42

   * - Chain
     - Clock
     - In
     - Out
     - Length (flip-flops)
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[n]``
     - ``scan_out[n]``
     - 10,956
   * - 8
     - ``clk_reg``
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 86

Each ``clk_core`` chain holds four engine chains of 2,615 flip-flops
and a top segment of 496. The lengths come from the chain reports of
layouts E16 (20,920 flip-flops in the engine's 8 chains) and C15 (4,054
top flip-flops, 3,968 of them on ``clk_core``). Which chain takes a
longer engine segment, when the count does not divide by 8, and how the top's
flip-flops are shared among the chains, is decided by the layout, so a
rebuilt layout can give each chain another length, and the length of
each chain is read from the delivered netlist. The kit's scan flip-flop
has only an inverted output, so the chains invert at every flip-flop,
and the repair steps may add inverters between flip-flops. The chains
shift at 100 MHz, so a full load of the longest chain takes 10,956
cycles, 109.6 us. The scan shift test (``make scan-shift``) loads and
unloads two patterns through every chain of both levels.

5 Port budgets
==============

Each budget is the share of the period that is left outside the cluster,
counted from the mean arrival of the port's clock at the cluster's
registers. The minimum delay outside is 0 on every port, so no input may
change before the clock edge reaches the cluster's registers. The budgets
are listed below for both revisions, with the driving cell and load that
sign-off assumes (BUFx4 stands for ``BUFx4_ASAP7_75t_R``).

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 10 6 12 11 11 13 13

   * - Ports
     - Clock
     - Dir
     - Share
     - At 1.22 ns
     - At 1.18 ns
     - Driver
     - Load
   * - ``ingress<n>_valid``, ``_start``, ``_end``, ``_bytes``, ``_flow``,
       ``_data``
     - ``clk_core``
     - in
     - 45%
     - 549 ps
     - 531 ps
     - BUFx4
     -
   * - ``ingress<n>_ready``
     - ``clk_core``
     - out
     - 45%
     - 549 ps
     - 531 ps
     -
     - 4 fF
   * - ``verdict<n>_valid``, ``_flow``, ``_action``
     - ``clk_core``
     - out
     - 50%
     - 610 ps
     - 590 ps
     -
     - 15 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - in
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns
     - BUFx4
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - out
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns
     -
     - 10 fF
   * - ``scan_in[7:0]``
     - ``clk_core``
     - in
     - 40%
     - 488 ps, 4.0 ns in shift
     - 472 ps, 4.0 ns in shift
     - BUFx4
     -
   * - ``scan_out[7:0]``
     - ``clk_core``
     - out
     - 40%
     - 488 ps, 4.0 ns in shift
     - 472 ps, 4.0 ns in shift
     -
     - 10 fF
   * - ``scan_in[8]``
     - ``clk_reg``
     - in
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns
     - BUFx4
     -
   * - ``scan_out[8]``
     - ``clk_reg``
     - out
     - 40% of 10 ns
     - 4.0 ns
     - 4.0 ns
     -
     - 10 fF
   * - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``scan_en``, ``test_mode``
     -
     - in
     - none
     -
     -
     - BUFx4
     -

The sign-off limits lock the payload, verdict and register budgets in the
functional mode and the scan budgets in the shift mode, and the
sign-off configuration holds each port to the same budget in the other
mode. From ``rst_reg_n`` to ``reg_ack`` and ``reg_rdata`` the bound is one
``clk_reg`` period, 10 ns, of which 6 ns are inside the cluster. The
budgets at 1.22 ns are signed off by run S30 and those at 1.18 ns by
run S32.

6 Bump map
==========

The cluster needs the supply bumps below from the package. The lattice
is the coarsest regular one, no finer than 50 um, at which the top's
static drop meets its 2.0% share at the power of the 847 MHz revision
(specification, section 9.2). It stays regular over the whole cluster,
with no bump added or moved to suit the engines.

.. list-table:: Supply bumps
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``VDD``
     - ``VSS``
   * - pitch, x and y
     - 55 um
     - 55 um
   * - lattice point nearest the origin
     - (0, 0), the cluster's origin
     - (27.5, 27.5) um
   * - pad
     - 16 x 16 um
     - 16 x 16 um
   * - pads wholly on the outline
     - 40
     - 45

Each pad feeds every M9 strap of its net that it overlaps. A pad that
crosses the outline is shared with the neighbour and is not counted in
the analysis. The top's worst drop on this lattice, and the shares of
the 3% rail budget, are listed below.

.. list-table:: Static drop on the 55 um lattice
   :header-rows: 1
   :widths: 36 14 14 12 24

   * - Figure
     - ``VDD``
     - ``VSS``
     - Bound
     - Run
   * - top, 820 MHz revision
     - 1.91%
     - 1.87%
     - 2.0%
     - S30
   * - top, 847 MHz revision
     - 1.94%
     - 1.91%
     - 2.0%
     - S32
   * - engine, 820 MHz revision
     - 0.51%
     - 0.50%
     - 1.0%
     - S29
   * - engine, 847 MHz revision
     - 0.52%
     - 0.51%
     - 1.0%
     - S31
   * - both levels summed, 820 MHz revision
     - 2.42%
     - 1.47%
     - 3%
     - ``make ir-sum``
   * - both levels summed, 847 MHz revision
     - 2.46%
     - 1.50%
     - 3%
     - ``make eco-ir-sum``

Each revision's drop is taken at its own power on the workload, from the
release sign-off (record S29).

``make ir-sum`` records the drop beside the signed-off figure at three other
registrations of the lattice and on the plan's 100 um and 150 um maps. In
the release sign-off (record S29) the top's worst drop read as below, at
1.22 ns power.

.. list-table:: Recorded drop of the top
   :header-rows: 1
   :widths: 52 24 24

   * - Bump map
     - ``VDD``
     - ``VSS``
   * - 55 um, moved 27.5 um in x
     - 1.84%
     - 1.85%
   * - 55 um, moved 27.5 um in y
     - 1.80%
     - 1.96%
   * - 55 um, moved 13.75 um in x and y
     - 1.37%
     - 1.81%
   * - 100 um
     - 4.03%
     - 2.47%
   * - 150 um
     - 8.01%
     - 6.18%

The moved lattices were not run at 1.18 ns power, where the worst of them
may pass 2.0%, so the cluster's origin must be on a lattice point.

7 Power
=======

The power of each level on the testbench's workload, at TT, is listed
below.

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Level
     - At 1.22 ns
     - Run
     - At 1.18 ns
     - Run
   * - engine, each
     - 84.1 mW
     - S29
     - 85.5 mW
     - S31
   * - cluster
     - 370.4 mW
     - S30
     - 376.8 mW
     - S32

The cluster figure is the four engines and the top together. The
memories draw about 93% of the engine's power and of the top's.
Memory power is an estimate. The sign-off analysis adds the
specification's 3 mW for each 256x64 macro and 2 mW for each register
file (61 macros, 167 mW) to the internal power in the memories' own
timing views, so memory power is counted about twice (specification,
section 9). The fixed estimates do not grow with the clock, so the
847 MHz revision draws only about 2% more.

8 Views
=======

``make handoff REV=820`` collects the views and files of a revision in
``build/handoff/820/``, with a manifest that gives the checksum, source
and maker of every file. ``REV=847`` does the same for the 847 MHz
revision. The files are listed below.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents and source
   * - ``gds/rxe_cluster.gds``
     - the cluster's layout from ``make cluster-gds``, the top streamed
       with each engine as its abstract and the engine's own GDS then
       merged in its place
   * - ``lef/rxe_cluster.lef``, ``lef/rxe_engine.lef``
     - abstracts of both levels, written in the SS session
   * - ``lib/rxe_cluster_{ss,tt,ff}.lib``, ``lib/rxe_engine_{ss,tt,ff}.lib``
     - timing models of the routed levels, one corner a session and from
       the SDC without its driving cells. The engine's is written on its
       own routed database and timed on the parasitics in ``spef/``. The
       cluster's is written from flat timing of both routed netlists with
       the parasitics in ``spef/``, not on the engine's model.
   * - ``verilog/rxe_cluster.v``, ``verilog/rxe_engine.v``
     - netlists of the final stage, or of the timing ECO for the 847 MHz
       revision
   * - ``spef/<level>_{ss,tt,ff}.spef``
     - parasitics from the level's sign-off run where its report names
       the level's DEF, else from the views session. The kit has one set
       of RC rules, so the three files of a level are one extraction
       under three names, with the same checksum in the manifest. The
       corners differ in their Liberty views only.
   * - ``sdc/<level>_{func,shift}.sdc``
     - the constraints of each mode as the routed level reads them, the
       functional mode at the revision's period. The port budgets count
       from a named reference register at the mean clock arrival.
   * - ``eco/``
     - the timing ECO's scripts and round table, 847 MHz only
   * - ``view_check.txt``, ``view_check_engine.txt``
     - the results of ``make handoff-check`` for the cluster's view and the
       engine's

One corner is loaded in each session that writes a Liberty view, because
with several loaded every view would take the slow corner's
clock-to-output and hide hold misses at the top. The engine's view is
timed on the sign-off parasitics that the hand-off carries. On layout E12
(record S24) the view timed on the layout flow's own extraction, as the
cluster's build reads it, differed from flat timing by up to 13.1 ps
(``payload_ready`` setup at SS, pessimistic) and 9.5 ps
(``payload_ready`` hold at SS, optimistic), because that extraction put
about 30% more capacitance on some port nets (4.04 fF against 3.12 fF on
``payload_ready``). On E13 that view has not been compared with flat
timing. Against the handed-off view at SS, on the table points that both
share, its setup constraint at ``payload_valid`` is 4.8 to 6.7 ps larger
(pessimistic), its hold constraint there 4.3 to 6.4 ps smaller
(optimistic), and its clock-to-output arc at ``payload_ready`` up to
3.1 ps longer. The abstract is the same in both, and ``make handoff``
requires it to equal the one that the cluster was built around.

``make handoff-check`` compares each level's view with flat timing on the
handed-off netlists and parasitics, with the same SDC, within 5 ps. The
cluster is compared at two ingress and two verdict pins, setup at SS and
hold at SS and FF. The engine is compared at one port of each interface
group (``payload_valid``, ``payload_ready``, ``table_valid``,
``verdict_valid``, ``hit_valid``, ``alert_valid``, ``rst_core_n``), setup
and hold at SS and FF. The results of the release build (record S29)
are listed below.

.. list-table:: View check, worst difference against flat timing
   :header-rows: 1
   :widths: 28 24 24 24

   * - View
     - 820 MHz
     - 847 MHz
     - Where
   * - cluster
     - 3.17 ps
     - 3.17 ps
     - ``verdict3_action[7]`` setup at SS, view pessimistic
   * - engine
     - 4.31 ps
     - 4.31 ps
     - ``payload_valid`` setup at SS, view pessimistic

About 2 ps of most differences is the clock pin. The SDC's clock driver
sees the view's clock pin as a plain load, and in flat timing it drives
the real wire, so on the engine at SS the clock reaches the view's pin 2.3 ps
later than flat timing's late arrival (17.19 ps against 14.89 ps) and
1.75 ps later than its early arrival (14.51 ps against 12.76 ps). At the
engine's ``payload_valid`` setup the view's setup arc is about 6 ps
pessimistic, and the clock pin takes 1.75 ps of that back. The
self-test writes each level's view from an SDC with a raised late derate
and must see the check fail. The raised derate moves the input arcs
only, so the engine's self-test does not exercise its outputs.

Several views rest on estimates. The memories have typical-only timing
views, derated by 10% in each direction, so memory paths are estimates,
and their power comes from the fixed figures of section 7. The engine
views that the cluster flow itself reads are made by ``make
engine-views`` one corner a session, on the layout flow's own
extraction.

9 Open items
============

The items below are open or listed at the time of writing.

.. list-table:: Open items
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - State
     - Check
   * - router's estimate against sign-off, 820 MHz
     - On layout C13 (run T01) the router's sign-off estimate read 118
       to 177 ps below sign-off on the ten worst setup paths of the
       cluster, and coupling was about half of that. Sign-off models no
       crosstalk. With the router's coupling term taken off sign-off's
       slack, setup kept +39.4 ps and hold only +0.4 ps, so no path went
       below zero. The ten worst hold paths, scan inputs of the hit
       counters' registers, kept 0.4 to 2.8 ps after that term, which no
       check here measures. On C14 the estimate reads -126.1 ps of setup
       at SS and +4.1 ps of hold at FF, where sign-off reads +106.1 ps
       and +11.3 ps (run S30). It has not been split into its terms, so
       the margin after the coupling term is not known for C14.
     - ``make study-aim-terms``
   * - engine views of the cluster's build and sign-off
     - The cluster was built and signed off on engine views timed on the
       layout flow's own extraction. On E12 they differed from flat
       timing by up to 13.1 ps (pessimistic, setup) and 9.5 ps
       (optimistic, hold at SS) at ``payload_ready``. On E13 they have
       not been compared with flat timing, and they differ from the
       handed-off views by up to 6.7 ps at ``payload_valid`` at SS
       (section 8). The paths across the engine ports are judged by flat
       timing across both levels, which passes (setup +182.6 ps, hold
       +28.3 ps at 820 MHz). The handed-off engine views are timed on
       the sign-off parasitics.
     - ``make flat-timing``, ``make handoff-check``
   * - surviving mutants and other test weaknesses
     - Four of each level's draw of 30 survive (engine 2, 5, 6 and 22,
       cluster 8, 9, 23 and 26), and one of each control draw. Cluster
       mutant 23 is proved equal to the design. The DR-27 check shows
       only a removed drain (verification, sections 7 and 8.5).
     - ``make queue-mutant-proof``
   * - memory timing and power
     - estimates, typical-only views and fixed power figures
     -
   * - spacing around the outline, rotated placement
     - not yet set or analysed
     -
   * - engine utilization
     - 74.47% at placement in layout E16, against the specification's
       54% +/- 0.5 at RTL freeze, on the outline fixed at freeze
     - ``make utilization-check``

The sign-off pending list holds the engine utilization alone.
