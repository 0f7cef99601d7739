.. ======================================================================
.. README.rst
.. Index of the layout runs and their figures
.. ======================================================================

================
Layout Run Index
================

1 Runs
======

Every layout run that decided something about the flow has a record in
this folder under its own name. The engine runs start with E and the
cluster runs with C. Each run went from synthesis through global
placement unless its row says otherwise.

The figures below come from the stage reports of each run that ended at
placement. Slack is setup or hold at the SS corner with ideal clocks,
derates and uncertainty from the engine SDC, and with estimated wires
after placement. The sign-off estimate is the router's forecast of
sign-off timing, which adds crosstalk. Routability is the demand on the
tightest area in the trial route of the placed engine.

.. list-table::
   :header-rows: 1
   :widths: 7 17 10 11 10 12 14 9 10

   * - Run
     - Netlist
     - Stage reached
     - Setup slack, ps
     - Setup TNS, ps
     - Sign-off estimate, ps
     - Routability
     - Cells
     - Utilization
   * - E01
     - stand-in
     - place
     - 132.4
     - 0
     - not run
     - not run
     - 13,326
     - 44.9%
   * - E02
     - stand-in
     - power
     - not timed
     - not timed
     - not run
     - not run
     - not placed
     - not placed
   * - E03
     - RTL, first
     - place
     - -2.0
     - -2.0
     - not run
     - not run
     - 40,139
     - 63.0%
   * - E04
     - RTL
     - place
     - 89.6
     - 0
     - not run
     - 126%
     - 27,034
     - 58.4%
   * - E05
     - RTL
     - place
     - 109.0
     - 0
     - -119.9 (TNS -5,963.5)
     - 121%
     - 27,439
     - 58.5%
   * - E06
     - RTL, as E05
     - place
     - 94.6
     - 0
     - -125.1 (TNS -9,909.2)
     - 110%
     - 27,083
     - 58.4%
   * - E07
     - RTL, as E05
     - place
     - 94.6
     - 0
     - -125.1 (TNS -9,909.2)
     - 110%
     - 27,083
     - 58.4%
   * - E08
     - RTL, as E05
     - place
     - 94.6
     - 0
     - -125.1 (TNS -9,909.2)
     - 110%
     - 27,083
     - 58.4%

Hold slack with ideal clocks was between -6.5 and -6.8 ps in runs E03 to
E08, and 55.0 ps in run E01. Hold is repaired after the clock tree, so
these values only show that no path is far short.

The routed runs are listed below. The verdict and the slack come from
the whole sign-off run on the run's final DEF and GDS: setup slack of
the func mode at SS, with no negative slack and so no TNS, and the worst
hold slack over both modes and all three corners. Overflow is that of
the global route at its end and markers are those of the detailed
route. Cells leave out taps, fillers and decaps, and utilization counts
cells, taps and memories over the core.

.. list-table::
   :header-rows: 1
   :widths: 7 11 11 10 10 10 11 10 10 10

   * - Run
     - Stage reached
     - Verdict
     - Setup slack, ns
     - Setup TNS, ns
     - Hold slack, ns
     - Overflow
     - Markers
     - Cells
     - Utilization
   * - E09
     - GDS, views
     - FAIL
     - 0.164
     - 0
     - 0.009
     - 0
     - 0
     - 37,459
     - 62.6%
   * - E10
     - GDS, views
     - FAIL
     - 0.162
     - 0
     - 0.007
     - 0
     - 0
     - 37,824
     - 62.7%
   * - C06
     - GDS
     - not reached
     - 0.120
     - 0
     - 0.015
     - 0
     - 0
     - 24,540
     - 81.7%
   * - C07
     - final database
     - not run
     - not run
     - not run
     - not run
     - 0
     - 0
     - 24,471
     - 81.7%
   * - E11
     - GDS, views
     - PASS
     - 0.189
     - 0
     - 0.010
     - 0
     - 0
     - 41,155
     - 57.6%
   * - C08
     - GDS
     - OPEN
     - 0.201
     - 0
     - 0.013
     - 0
     - 0
     - 25,021
     - 82.7%
   * - C09
     - GDS
     - ir only
     - 0.072 (flow)
     - 0
     - not run
     - 0
     - 0
     - 23,148
     - 82.6%
   * - C10
     - GDS
     - ir, DRC only
     - 0.072 (flow)
     - 0
     - not run
     - 0
     - 0
     - 23,038
     - 82.6%
   * - E12
     - GDS, views
     - PASS
     - 0.164
     - 0
     - 0.0105
     - 0
     - 0
     - 39,794
     - 57.3%
   * - C11
     - GDS
     - PASS
     - 0.173
     - 0
     - 0.0130
     - 0
     - 0
     - 24,535
     - 82.7%
   * - C12
     - GDS
     - PASS
     - 0.152
     - 0
     - 0.0104
     - 0
     - 0
     - 23,954
     - 82.7%
   * - C13
     - GDS
     - PASS
     - 0.108
     - 0
     - 0.0092
     - 0
     - 0
     - 23,693
     - 82.6%
   * - E13
     - GDS, views
     - PASS
     - 0.158
     - 0
     - 0.0102
     - 0
     - 0
     - 53,903
     - 65.1%
   * - C14
     - GDS
     - PASS
     - 0.106
     - 0
     - 0.0113
     - 0
     - 0
     - 24,409
     - 82.7%
   * - E14
     - GDS, views
     - not run
     - 0.076 (flow)
     - 0
     - 0.0030 (flow)
     - 0
     - 0
     - 77,883
     - 79.1%
   * - E15
     - detailed route
     - not run
     - not run
     - not run
     - not run
     - 0
     - 521
     - 73,134 (placed)
     - 78.8% (placed)
   * - E16
     - GDS, views
     - PASS
     - 0.184
     - 0
     - 0.0075
     - 0
     - 0
     - 81,408
     - 80.4%
   * - C15
     - GDS
     - FAIL
     - 0.133
     - 0
     - 0.0152
     - 0
     - 0
     - 26,044
     - 82.8%

The cluster runs are listed below. Their slack is taken the same way,
from the cluster SDC, with the engine as a block by its slow view, and
the core clock is given apart from the whole design.

.. list-table::
   :header-rows: 1
   :widths: 7 17 12 13 13 14 12 12

   * - Run
     - Netlist
     - Engine view
     - Setup slack, ``clk_core``, ps
     - Setup slack, whole, ps
     - Sign-off estimate, ps
     - Cells
     - Strip utilization
   * - C01
     - stand-in
     - stand-in
     - 109.6
     - 109.6
     - not run
     - 13,280
     - 10.8%
   * - C02
     - RTL
     - placed engine
     - 81.8
     - 81.8
     - -96.0 (TNS -1,746.9)
     - 17,066
     - 17.1%
   * - C03
     - RTL, as C02
     - placed engine
     - 64.5
     - 64.5
     - -234.0 (TNS -1,720.6)
     - 16,893
     - 17.0%
   * - C04
     - RTL, as C02
     - placed engine
     - 93.7
     - 93.7
     - -141.7 (TNS -1,247.7)
     - 17,028
     - 17.1%
   * - C05
     - RTL, as C02
     - placed engine
     - 62.4
     - 62.4
     - -294.1 (TNS -2,465.5)
     - 17,303
     - 19.3%

2 Records
=========

The records are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Subject
   * - E01
     - Scan-in pins left open by the flip-flop swap were unconstrained
       endpoints.
   * - E02
     - M5 supply straps across memory pin edges lost their vias.
   * - E03
     - First placement of the RTL, and its one failing path.
   * - E04
     - Placed engine on the revised RTL, the first with a trial route.
   * - E05
     - Sign-off estimate of the placed engine.
   * - E06
     - Memory rows turned to bring read data to the logic strip.
   * - E07
     - Reference placement, with scan ports mirrored and an early
       sign-off.
   * - E08
     - Engine on the shared flow scripts, with the synchronizer stages
       listed from the RTL and a check of the scan swap.
   * - E09
     - First routed engine: scan chains, clock tree, routing, GDS and
       views, and the first whole sign-off.
   * - E10
     - Buffers on the two input ports that met logic, and the shift
       timing report of the flow.
   * - C01
     - Rows of the engine column cut before the taps, and the west port
       buffers fenced alone.
   * - C02
     - First cluster placement on the engine's views, and a reset path
       bound by the constraints.
   * - C03
     - Register bank fenced at the middle of the strip, not kept.
   * - C04
     - Blockages over the engine column in place of the west fence.
   * - C05
     - Flip-flops of the cluster top swapped for scan flip-flops, with
       the synchronizer stages kept plain.
   * - C06
     - First routed cluster: scan chains through the engines, clock
       trees balanced with the engines' views, routing, GDS with the
       engines merged, and the first whole sign-off of the cluster.
   * - C07
     - Cluster M8 and M9 straps at the rule deck's width, M7 at half
       pitch over the engines, and the static drop of both levels summed
       per rail. The top's drop is still over its share.
   * - E11
     - Packet ring RTL on the frozen outline, 259.2 x 110.97 um, 54.0%
       at placement.
   * - C08
     - Cluster on the frozen engine: engine rows on the M4 pitch, one M7
       mesh, M5 straps clear of the engine pins, bumps as 16 um pads.
   * - C09
     - The top's drop broken down along its path, power and buffers
       accounted; M6 to M7 vias at the deck's cut spacing, M7 at half
       pitch, M9 at its spacing limit.
   * - C10
     - M7 pairs packed over the engines; the bump lattice derived at
       55 um from ir runs at 50 to 70 um, other registrations and the
       plan's maps.
   * - E12, C11
     - Closing layouts of both levels, with the RTL change of review
       DR-25, built by the closing ``make signoff`` (record S06).
   * - X01
     - First 847 MHz ECO round of the closing engine: nothing to repair.
   * - C12
     - Cluster with a buffer ahead of each engine clock pin, chosen to
       aim the engines' registers at the top's mean clock arrival; the
       clock arrival check across the levels passes.
   * - X02
     - 847 MHz ECO of both levels on E12 and C12: the engine unchanged,
       one cell of the top resized.
   * - C13
     - Cluster rebuilt on the top's RTL with review findings DR-26 and
       DR-27 fixed, with the flow of C12.
   * - X03
     - 847 MHz ECO of both levels on E12 and C13: the engine unchanged,
       24 cells of the top resized with a 10 ps aim above the router's
       estimate.
   * - T01
     - The router's sign-off estimate on C13 split into its terms against
       sign-off, ten setup and ten hold paths: coupling is about half of
       the setup difference and all of the hold difference, and takes no
       path below zero.
   * - E13
     - Engine with the checkers that follow every trigger, the window bit
       of each string and the anchor ages, on the frozen outline and flow
       of E12: 60.79% at placement, against 54% at RTL freeze.
   * - C14
     - Cluster on the views of E13, with the RTL and flow of C13.
   * - X04
     - 847 MHz ECO of both levels on E13 and C14: the engine unchanged,
       98 cells of the top added, 215 resized and 14 moved (1.34%).
   * - E14, E15
     - Engine with judged triggers at placement density 0.75, and with
       trigger marks for 512 bytes, which did not route on the frozen
       outline.
   * - E16, C15, X05
     - Release 1.3 layouts of the RTL with saved marks, and the 847 MHz
       ECO, which changed no cell (record S33).

3 Files
=======

Each run folder holds the stage reports that the flow writes (timing,
area, macros, taps, scan swap and scan check), where they were kept. The logs of the
same run and the sums of its inputs are kept with the tools, as
described in ``tools/README.rst``. A run is recorded by
``make engine-record RUN=NAME`` or ``make cluster-record RUN=NAME`` after
the run, and the back end of the engine by
``make engine-backend-record RUN=NAME`` and that of the cluster by
``make cluster-backend-record RUN=NAME``.

4 Sign-off and bench runs
=========================

The runs below judged the design as a whole rather than one layout stage.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Subject
     - Outcome
   * - M01
     - mutant scores of the testbench
     - engine 24 of 30 and 18 of 20, cluster 25 of 30 and 19 of 20; the
       all-module bar of 85% is missed at both levels
   * - S01
     - whole sign-off of the routed engine (E10)
     - 27 of 32 checks pass; mutants open; figures recorded
   * - S02
     - whole sign-off of the engine at RTL freeze (E11)
     - 27 checks pass; mutants open (24 of 30); figures recorded
   * - S03
     - S02 again with the second review's tests
     - PASS; mutants 27 of 30 and 19 of 20
   * - S04
     - whole sign-off of the cluster (C08)
     - OPEN on the static drop alone (3.99% and 5.63%); 28 checks
       pass; mutants 27 of 30 and 20 of 20; figures recorded
   * - S05
     - whole sign-off of the engine (E11) rebuilt on a new machine
     - PASS; the power breakdown for run C09
   * - S06
     - closing ``make signoff``, engine (E12)
     - PASS; setup +0.164 ns, hold +0.0105 ns, mutants 28 of 30 and
       20 of 20; figures recorded
   * - S07
     - closing ``make signoff``, cluster (C11), 55 um bump lattice
     - PASS (29 checks); drop 1.90% and 1.90%; mutants 27 of 30 and
       20 of 20; figures recorded; the own clock arrival check fails
       at SS (63.7 ps against 61 ps)
   * - S08
     - release ``make signoff``, engine (E12), 1.22 ns
     - PASS (28 checks); setup +0.164 ns, hold +0.0105 ns; figures
       recorded
   * - S09
     - release ``make signoff``, cluster (C12), 1.22 ns
     - PASS (29 checks); setup +0.152 ns, hold +0.0104 ns; drop 1.90%
       and 1.90%; figures recorded
   * - S10
     - release ``make signoff``, engine after its ECO, 1.18 ns
     - OPEN on the frozen check's refusal of an unchanged layout (two
       ``tool:`` rows); 27 checks pass; setup +0.124 ns, hold +0.0105 ns
   * - S11
     - release ``make signoff``, cluster after its ECO (X02), 1.18 ns
     - OPEN on levels, which reads S10 (a ``tool:`` row); 29 checks
       pass; setup +0.123 ns, hold +0.0104 ns; drop 1.93% and 1.94%;
       run again alone after the memory limit stopped it in the make run
   * - R01
     - ``signoff run --release``, engine (E12)
     - PASS (29 checks, the record included)
   * - R02
     - ``signoff run --release``, cluster (C12)
     - PASS (30 checks, the record included)
   * - S12
     - release ``make signoff`` at 63b165d, engine (E12), 1.22 ns
     - PASS (28 checks); setup +0.164 ns, hold +0.0105 ns; figures
       recorded
   * - S13
     - release ``make signoff``, cluster (C13), 1.22 ns
     - PASS (29 checks); setup +0.108 ns, hold +0.0092 ns; drop 1.90%
       and 1.90%; figures recorded
   * - S14
     - release ``make signoff``, engine after its ECO, 1.18 ns
     - OPEN on the frozen check's refusal of an unchanged layout (two
       ``tool:`` rows); 27 checks pass; setup +0.124 ns, hold +0.0105 ns
   * - S15
     - release ``make signoff``, cluster after its ECO (X03), 1.18 ns
     - OPEN on levels, which reads S14 (a ``tool:`` row); 29 checks
       pass; setup +0.135 ns, hold +0.0092 ns; drop 1.93% and 1.94%
   * - R03
     - ``signoff run --release``, engine (E12), after S12
     - PASS (29 checks, the record included)
   * - R04
     - ``signoff run --release``, cluster (C13), after S13
     - PASS (30 checks, the record included)
   * - S16
     - release ``make signoff`` at b33c533, engine (E12), 1.22 ns
     - PASS (28 checks); setup +0.164 ns, hold +0.0105 ns; mutants 28
       of 30 and 20 of 20; figures recorded
   * - S17
     - release ``make signoff``, cluster (C13), 1.22 ns
     - PASS (29 checks); setup +0.108 ns, hold +0.0092 ns; drop 1.90%
       and 1.90%; figures recorded
   * - S18
     - release ``make signoff``, engine after its ECO, 1.18 ns
     - OPEN on the frozen check's refusal of an unchanged layout (two
       ``tool:`` rows); 27 checks pass; setup +0.124 ns, hold +0.0105 ns
   * - S19
     - release ``make signoff``, cluster after its ECO (X03), 1.18 ns
     - OPEN on levels, which reads S18 (a ``tool:`` row); 29 checks
       pass; setup +0.135 ns, hold +0.0092 ns; drop 1.93% and 1.94%;
       run again alone after the memory limit stopped it in the make run
   * - R05
     - ``signoff run --release``, engine (E12), after S16
     - PASS (29 checks, the record included)
   * - R06
     - ``signoff run --release``, cluster (C13), after S17
     - PASS (30 checks, the record included)
   * - S20
     - release ``make signoff`` at 460b772, engine (E12), 1.22 ns; one
       run, no step repeated
     - PASS (28 checks); setup +0.164 ns, hold +0.0105 ns; mutants 28
       of 30 and 20 of 20; figures recorded, unchanged
   * - S21
     - release ``make signoff``, cluster (C13), 1.22 ns
     - PASS (29 checks); setup +0.108 ns, hold +0.0092 ns; drop 1.90%
       and 1.90%; figures recorded, unchanged
   * - S22
     - release ``make signoff``, engine after its ECO, 1.18 ns
     - OPEN on the frozen check's refusal of an unchanged layout (two
       ``tool:`` rows); 27 checks pass; setup +0.124 ns, hold +0.0105 ns
   * - S23
     - release ``make signoff``, cluster after its ECO (X03), 1.18 ns
     - OPEN on levels, which reads S22 (a ``tool:`` row); 29 checks
       pass; setup +0.135 ns, hold +0.0092 ns; drop 1.93% and 1.94%
   * - R07
     - ``signoff run --release``, engine (E12), after S20
     - PASS (29 checks, the record included)
   * - R08
     - ``signoff run --release``, cluster (C13), after S21
     - PASS (30 checks, the record included)
   * - S24
     - release 1.1 ``make signoff`` at 7919605, engine (E12), 1.22 ns;
       one run, no step repeated
     - PASS (28 checks); setup +0.164 ns, hold +0.0105 ns; figures
       recorded, unchanged
   * - S25
     - release 1.1 ``make signoff``, cluster (C13), 1.22 ns
     - PASS (29 checks); setup +0.108 ns, hold +0.0092 ns; drop 1.90%
       and 1.90%
   * - S26
     - release 1.1 ``make signoff``, engine after its ECO, 1.18 ns,
       frozen check from the frozen routed netlist
     - PASS (29 checks); setup +0.124 ns, hold +0.0105 ns; 0 cells
       changed; ``eco_changes_pct`` recorded
   * - S27
     - release 1.1 ``make signoff``, cluster after its ECO (X03), 1.18 ns
     - PASS (30 checks, levels included); setup +0.135 ns, hold
       +0.0092 ns; drop 1.93% and 1.94%
   * - R09
     - ``signoff run --release``, engine (E12), after S24
     - PASS (29 checks, the record included)
   * - R10
     - ``signoff run --release``, cluster (C13), after S25
     - PASS (30 checks, the record included)
   * - R11
     - ``signoff run --release``, engine after its ECO, after S26
     - PASS (30 checks, the record and the frozen check from the netlist included)
   * - R12
     - ``signoff run --release``, cluster after its ECO, after S27
     - PASS (31 checks, the record and levels included)
   * - S28
     - ``make signoff`` at 7d74392 on layouts E13, C14 and X04, the
       engine with the checkers that follow every trigger
     - every sign-off FAIL on design (13 bench runs, 12 allowed) and
       mutants (below the bar of 26 of 30, survivors not recorded);
       utilization FAIL (60.79%); the
       ECO self-tests missed their changed gate (an inverter swapped for
       an inverter); flat timing +106.0 / +10.1 ps
   * - S29
     - release 1.2 ``make signoff`` at ed2e181, engine (E13), 1.22 ns;
       one run, no step repeated
     - PASS (28 checks); setup +0.158 ns, hold +0.0102 ns; mutants 26 of
       30 and 19 of 20; utilization FAIL (60.79%, pending); figures
       recorded
   * - S30
     - release 1.2 ``make signoff``, cluster (C14), 1.22 ns
     - PASS (29 checks); setup +0.106 ns, hold +0.0113 ns; drop 1.91%
       and 1.87%
   * - S31
     - release 1.2 ``make signoff``, engine after its ECO, 1.18 ns,
       frozen check from the frozen routed netlist
     - PASS (29 checks); setup +0.118 ns, hold +0.0102 ns; 0 cells
       changed
   * - S32
     - release 1.2 ``make signoff``, cluster after its ECO (X04), 1.18 ns
     - PASS (30 checks, levels included); setup +0.182 ns, hold
       +0.0112 ns; drop 1.94% and 1.91%; 1.34% of the instances changed
   * - R13
     - ``signoff run --release``, engine (E13), after S29
     - PASS (29 checks, the record included)
   * - R14
     - ``signoff run --release``, cluster (C14), after S30
     - PASS (30 checks, the record and levels included)
   * - R15
     - ``signoff run --release``, engine after its ECO, after S31
     - PASS (30 checks, the record and the frozen check from the netlist
       included)
   * - R16
     - ``signoff run --release``, cluster after its ECO (X04), after S32
     - PASS (31 checks, the record and levels included)
   * - S33
     - release 1.3, engine (E16), 1.22 ns, run again after the bench and
       patience commits
     - PASS (27 checks); setup +0.184 ns, hold +0.0075 ns; mutants 26 of
       30 and 20 of 20; figures recorded
   * - S34
     - release 1.3, cluster (C15), 1.22 ns
     - FAIL on power, ir and levels, which found no engine report while
       S33 ran; 25 checks pass; setup +0.133 ns, hold +0.0152 ns
   * - S35
     - release 1.3, engine after its ECO, 1.18 ns
     - stopped after 13 checks, for lack of session time
   * - S36
     - release 1.3, cluster after its ECO (X05), 1.18 ns
     - stopped after 4 checks, for lack of session time
   * - S37
     - release 1.3 ``make signoff`` at e58a61d, engine (E16), 1.22 ns
     - PASS (27 checks); setup +0.184 ns, hold +0.0075 ns; mutants 26 of
       30 and 20 of 20
   * - S38
     - same run, engine after its ECO, 1.18 ns
     - PASS (28 checks); setup +0.144 ns, hold +0.0075 ns; 0 cells
       changed
   * - S39
     - same run, cluster (C15), 1.22 ns
     - not finished: the machine was shut down while it ran
   * - S40
     - same run, cluster after its ECO (X05), 1.18 ns
     - not finished: the machine was shut down while it ran
   * - S41
     - release 1.3 ``make signoff`` at 677bbc5 on a new machine, engine
       (E16), 1.22 ns, layouts rebuilt from an empty build folder
     - PASS (27 checks); setup +0.184 ns, hold +0.0075 ns
   * - S42
     - same run, engine after its ECO, 1.18 ns
     - PASS (28 checks); setup +0.144 ns, hold +0.0075 ns
   * - S43
     - same run, cluster (C15), 1.22 ns
     - PASS (28 checks); setup +0.133 ns, hold +0.0152 ns; drop 1.95% and
       1.67%
   * - S44
     - same run, cluster after its ECO (X05), 1.18 ns
     - FAIL on frozen (DEF start equal to the final layout) and goals
   * - S45
     - release 1.3 ``make signoff`` at bf46ef2, engine (E16), 1.22 ns
     - PASS (27 checks); setup +0.184 ns, hold +0.0075 ns; mutants 26 of
       30 and 20 of 20; figures recorded
   * - S46
     - same run, engine after its ECO, 1.18 ns
     - PASS (28 checks); setup +0.144 ns, hold +0.0075 ns; 0 cells
       changed
   * - S47
     - same run, cluster (C15), 1.22 ns
     - PASS (28 checks, levels included); setup +0.133 ns, hold
       +0.0152 ns; drop 1.95% and 1.67%
   * - S48
     - same run, cluster after its ECO (X05), 1.18 ns
     - FAIL on goals only (change share named unmeasured moves)
   * - S49
     - ``make signoff-cluster-eco`` at aa0ac52, cluster after its ECO
       (X05), 1.18 ns, same build
     - PASS (29 checks, levels included); setup +0.111 ns, hold
       +0.0152 ns; drop 1.98% and 1.71%; 0 cells changed
   * - R17
     - ``signoff run --release``, engine (E16), after S49
     - PASS (28 checks, the record included)
   * - R18
     - ``signoff run --release``, engine after its ECO, after S49
     - PASS (29 checks, the record included)
