.. ======================================================================
.. S06.rst
.. Runs S06 and S07, the closing make signoff
.. ======================================================================

=================================================
Runs S06 and S07: Closing Sign-off of Both Levels
=================================================

1 Run
=====

``make signoff`` ran once from a clean clone of commit f884e42 with an
empty build folder. It rebuilt the engine (layout E12) and the cluster
(layout C11) from the RTL to their GDS, ran a whole sign-off of the
engine (S06) and of the cluster (S07), each with ``--record``, and every
check of the project's own. Independent steps ran side by side, eight
threads at most each. The run took 112 minutes (wall), the two whole sign-off runs 38 and 49 minutes.

The RTL is that of the freeze with the one change of review DR-25. The
grid is that of run C10 and the bumps are on the derived 55 um lattice.

2 Verdicts
==========

The verdict table that the run printed is kept in
``runs/S06/verdicts.txt``, and is shown below.

.. code-block:: text

   layout           PASS    602 s  
   bumps            PASS     10 s  PASS bumps: the bump files match the floorplan
   reset-check      PASS      2 s  RESET CHECK PASS
   known-misses     PASS      2 s  known misses: DR-17 second trigger inside a repetition run, still missed
   setting-reset    PASS     10 s  SETTING RESET PASS 240 writes
   clock-gate       PASS     13 s  CLOCK GATE CHECK PASS: latency directed
   scan-shift       PASS     72 s  SCAN SHIFT CLUSTER PASS
   engine-signoff   PASS   2262 s  SIGNOFF PASS rxe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir-eco           PASS   3042 s  
   slvt-share       PASS      2 s  PASS slvt_share  at most 28% at every level: engine 0.0% (0 of 39794), top 0.0% (0 of 24535)
   utilization      PASS      3 s  PASS utilization  engine utilization 53.94% (target 54% +/- 0.5); channels 9.99 to 10.04 um (at most 12), outline ratio 1.60 (1.5 to 1.7)
   ir-records       PASS   1213 s  
   cluster-signoff  PASS   2934 s  SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir-sum           PASS     13 s  PASS ir_sum: both rails within 3.0 %
   clock-tree       FAIL     26 s  FAIL clock_tree  1 of 2 corners failed: clk_core SS spread 90.6 worst 63.7 bar 61.0 ps; clk_core FF spread 65.6 worst 40.4 bar 61.0 ps, logs in build/hier/clock
   flat-timing      PASS     47 s  PASS flat_timing  every slack >= 0, setup_wns 115.0, setup_tns 0.0, hold_wns 10.5, hold_tns 0.0, cross_setup 193.0, cross_hold 22.6 ps over 4 sessions, logs in build/hier/flat
   selftests        PASS    147 s  selftest: inverted gate clocks caught

3 Figures
=========

The main figures of both levels are listed below. Slacks are the worst
over both modes and all corners; power is on the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Engine (S06)
     - Cluster (S07)
   * - setup slack, SS, 1.22 ns
     - +0.164 ns
     - +0.173 ns
   * - hold slack, worst corner
     - +0.0105 ns
     - +0.0130 ns
   * - static drop, VDD / VSS
     - 0.51% / 0.50%
     - 1.90% / 1.90% (55 um lattice)
   * - power on the workload
     - 83.5 mW
     - 367.7 mW
   * - lines / branches covered
     - 99.2% / 98.5%
     - 99.3% / 97.9%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - synthesized cells
     - 27,770
     - 16,258
   * - routed cells
     - 39,794
     - 24,535
   * - DRC violations beyond stock classes
     - 0
     - 0
   * - throughput at 847 MHz
     - 27.04 Gb/s
     - 108.2 Gb/s
   * - verdict latency
     - 11 cycles
     - 11 cycles

The drop of both levels summed, from ``make ir-sum`` in the same run,
is shown below for the signed-off lattice and, recorded only, for the
other maps and for the power at 1.18 ns.

.. code-block:: text

   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               1.897    2.405      3.00  u_engine3, u_engine3  PASS
   VSS       0.503               0.958    1.461      3.00  u_engine3, u_engine3  PASS
   PASS ir_sum: both rails within 3.0 %

   recorded, bump map 55_x27.5_y0, 1.22 ns power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               0.788    1.297      3.00  u_engine3, u_engine3  within
   VSS       0.503               1.831    2.334      3.00  u_engine3, u_engine3  within
   recorded: top and sum as above, not judged
   recorded, bump map 55_x0_y27.5, 1.22 ns power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               1.788    2.296      3.00  u_engine1, u_engine1  within
   VSS       0.503               1.122    1.625      3.00  u_engine3, u_engine3  within
   recorded: top and sum as above, not judged
   recorded, bump map 55_x13.75_y13.75, 1.22 ns power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               1.361    1.869      3.00  u_engine0, u_engine0  within
   VSS       0.503               1.797    2.300      3.00  u_engine0, u_engine0  within
   recorded: top and sum as above, not judged
   recorded, bump map 100, 1.22 ns power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               3.999    4.508      3.00  u_engine3, u_engine3  over
   VSS       0.503               2.452    2.955      3.00  u_engine3, u_engine3  within
   recorded: top and sum as above, not judged
   recorded, bump map 150, 1.22 ns power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.509               7.946    8.455      3.00  u_engine3, u_engine3  over
   VSS       0.503               6.128    6.631      3.00  u_engine0, u_engine0  over
   recorded: top and sum as above, not judged
   recorded, bump map 55, 1180 ps power:
   rail   engine %  top over engines %    sum %  budget %  worst engine, at
   VDD       0.520               1.929    2.449      3.00  u_engine3, u_engine3  within
   VSS       0.514               0.974    1.489      3.00  u_engine3, u_engine3  within
   recorded: top and sum as above, not judged

The engine drew 84.9 mW at 1.18 ns against 83.5 mW at 1.22 ns (1.7%
more), since the specification's fixed memory estimates do not grow
with the clock.

4 Layouts
=========

Against runs E11 and C08 the layouts changed as below. The engine's RTL
change removed a reset from the eight checker setting clears, and its
layout came out with 1,350 fewer buffers. The cluster's grid is that of
run C10.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Cells
     - Buffers
     - Flow setup at SS (ps)
   * - engine E11
     - 41,155
     - 12,530
     - +83.5
   * - engine E12
     - 39,794
     - 11,180
     - +89.6
   * - cluster C08
     - 25,021
     - 8,598
     - +84.6
   * - cluster C11
     - 24,535
     - 7,785
     - +57.8

The stage reports are in ``runs/E12/`` and ``runs/C11/``, and the check
lines of both sign-off runs in ``runs/S06/``.

5 Open
======

The clock arrival check across levels failed at SS: a top port register
(``u_alert_log.alert_q[48]``) is clocked 63.7 ps from the mean arrival of
all port registers, against the 61 ps bar; at FF the worst is 40.4 ps.
The top's registers arrive at 552.4 ps on average and the engines' at
509 to 516 ps. The cluster's tree balances the engines' clock pins
alone (313 to 319 ps at SS, as with engine E11), while the clock latency
inside engine E12 is 219.3 ps against 250.9 ps in E11, so the engines'
registers now arrive 41 to 47 ps before the top's mean (22 ps with E11,
when the worst port register was 33.1 ps off). Flat timing, which counts
this skew, passes. The item is a row of ``signoff/pending``. A trial
after the run put two buffers in series on each engine's clock pin after
the tree, which brought the engines' registers to 7 to 13 ps from the
top's mean, but the cluster's setup slack in the flow fell from +57.8 to
+8.3 ps and it gained 2,500 buffers, so it was not kept. The top's tree
is to be shortened instead.

6 Not checked
=============

The flow's own shift-mode report of the engine was not built by this
run (the sign-off runs time the shift mode at both levels). The 847 MHz
revision was not signed off.
