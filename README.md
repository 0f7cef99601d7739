# Ocelot-RXE match cluster

Ocelot-RXE is the regular-expression match cluster of a 400G network security
processor, in ASAP7. It scans four reassembled payload streams of 4 bytes a
cycle and returns one verdict per packet on each stream. Each stream has its
own match engine (`rxe_engine`, a hardened partition placed four times); the
cluster top (`rxe_cluster`) holds the verdict spine, hit counters, alert log,
table loader and register port. Matching follows the lookahead finite
automaton of *Hardware Implementation for Scalable Lookahead Regular Expression
Detection* (sections II and III): exact strings become events, which a
correlation unit checks against per-rule order and distance records, with
class bitmaps in memory and repetition checkers armed by trigger strings.
The cluster holds 61 SRAM macros and is specified at 820 MHz, then 847 MHz by
timing ECO.

![Routed cluster of the 847 MHz revision, layout C15 after its ECO (run X05): four engines stacked north to south, the top's logic, memories and routes in the east strip; M2 to M6 drawn. Drawn by scripts/layout_picture.py from the ECO stage's GDS.](doc/images/rxe_cluster.png)

## Release 1.3

Release 1.3 is the commit that carries this README. A checker now follows
only triggers whose string passes its own node, so a repetition after a
later component of a rule gives the regular expression's verdict (review
DR-28, specification sections 3.4, 3.5 and 3.7). The checker reports
candidate triggers, and the correlation unit marks a candidate as a
trigger when a visit of its event passes at a node that leads to the
checker node, passes a checker event only at an open of a trigger, and
takes the string window from the runs of triggers. The marks keep 256
slots a checker, with the four marks that a candidate of an open's own
beat displaces saved for that beat (review DR-29). The testbench's
directed run covers both findings, and its new cases fail on the RTL
before each fix (verification plan, section 3.8). `make reach-gap-check`
adds 768 packets of rules whose repetition is reached again after a gap
(verification plan, section 8.6).

Both levels and both revisions were laid out from the RTL of commit
31632d4 (record `runs/S33.rst`): engine E16, cluster C15 and the timing
ECO X05, which changed no cell at either level. On a new machine with an
empty build folder, `make signoff` at commit 677bbc5 rebuilt them to the
same cell counts and flow slack (record `runs/S41.rst`). In that run the
cluster's 847 MHz frozen check failed (run S44), because the ECO layout
equals its start byte for byte and the sign-off command refuses such a
DEF start; commit bf46ef2 starts it from the frozen routed netlist, as
the engine's does, with `make cluster-eco-frozen-check` holding the DEF
equal byte for byte. `make signoff` at commit bf46ef2 then ran every check
again on that build, whose layout
stages were up to date by their content stamps (record `runs/S45.rst`).
In it the engine at 1.22 ns (run S45), the engine after its ECO at
1.18 ns (S46) and the cluster at 1.22 ns (S47) ended in SIGNOFF PASS, and
every own check passed except the engine utilization (open, below). The
cluster after its ECO (S48) passed 28 checks and failed goals, whose
change share asked for moved cells that a netlist start does not measure;
commit aa0ac52 sums added, removed and resized cells, as the engine's
configuration does, and the whole run of that level was made again by
`make signoff-cluster-eco` on the same build (run S49): SIGNOFF PASS, 29 checks.

**820 MHz revision (1.22 ns): signed off**, the engine in run S45 and
the cluster in run S47. **847 MHz revision (1.18 ns): signed off**, the
engine in run S46 and the cluster in run S49. Each is one whole sign-off
run of its level on the layouts above. The engine utilization target is
missed and open (below).

The figures below come from runs S45 to S49 and the own checks of the
same `make signoff` at commit bf46ef2, unless a row names another run.

**Open.** The engine utilization is 74.47% at placement (layout E16)
against the specification's 54% +/- 0.5 at RTL freeze, on the outline
fixed at freeze; the judged triggers added the trigger marks, run state
and window logic of the correlation unit (synthesis 38,651 to 59,469
cells). It is listed in `signoff/pending`. Also open: memory power, which
the sign-off analysis counts about twice (an estimate, integration notes,
section 7); the hold margin of the cluster once the router's coupling
term is counted (studied on C13 only, run T01); the northmost east pin of
lane 0, 0.004 um above its window (integration notes, section 2); a
checker setting write while events of the checker are still queued, for
which the correlation unit judges the queued events with the new `min`
and `max` and may pass an open of a failed candidate (interface, section
7.2; a review probe with a 160-byte backlog gave a false match, not a
bench test); the bench's sign-off runs, which took 47 to 48 s in runs S45 to S48
(119 s on the machine of record S37), over the 40 s above which the
sign-off command notes that gate simulation and mutants slow down; `signoff
run --release` of the cluster at either revision, which was not run on
these layouts (the engine's passed at both: runs R17 and R18, record
`runs/S45.rst`); and `make handoff-check`, not run on these layouts
either.

Continuous integration (`.ci/run`, all four lanes) passed on clean clones
of commits 677bbc5 (15 min 51 s) and aa0ac52 (16 min 48 s) with an empty
`HOME`.

Release 1.2 (commit ee0f625 and its record `runs/S29.rst`) signed off the
RTL whose checkers took every string at the trigger node as a trigger.
The ECO and layout scripts that it ran are those of this release; none
was left unused by the new layouts. The frozen checks of both ECO levels
start from the routed netlist while the ECO changes no cell; a round that
changes a level needs its DEF start back, as the configurations say.

The static drop is signed off at the derived bump lattice only: VDD bumps
on a 55 um square lattice through the cluster's origin and VSS bumps
offset by half a pitch (specification 9.2). Each cluster's origin must be
on a lattice point, and no cluster may be mirrored. At other
registrations and at the plan's 100 um and 150 um maps the drop is
recorded, not judged, as listed below. The outlines are those fixed at
freeze: the engine is 259.2 x 110.97 um and the cluster 303.2 x 483.88
um.

| Target (specification) | Required | 820 MHz | Run | 847 MHz | Run |
|---|---|---|---|---|---|
| Engine setup at SS | slack >= 0 | +0.184 ns | S45 | +0.144 ns | S46 |
| Engine hold, SS and FF, both modes | slack >= 0 | +0.0075 ns | S45 | +0.0075 ns | S46 |
| Cluster setup at SS | slack >= 0 | +0.133 ns | S47 | +0.111 ns | S49 |
| Cluster hold, SS and FF, both modes | slack >= 0 | +0.0152 ns | S47 | +0.0152 ns | S49 |
| Flat timing across both levels | slack >= 0 | setup +0.110 ns, hold +0.0075 ns; across an engine port +0.110 ns and +0.0357 ns | `make flat-timing` | setup +0.088 ns, hold +0.0075 ns; across an engine port +0.088 ns and +0.0357 ns | `make eco-flat-timing` |
| Clock arrival at the port registers of both levels | within 5% of the period or 30 ps of their mean | 39.4 ps from the mean at SS, 30.9 ps at FF (bar 61 ps) | `make clock-tree-check` | 39.4 ps and 30.9 ps (bar 59 ps) | `make eco-clock-tree-check` |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.73 bits a cycle) | S47, bench `test=workload` | same RTL | |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.928 bits a cycle) | S45 | same RTL | |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` | same RTL | |
| Total cells (estimate about 111,000) | | 254,042 synthesized (4 x 59,469 + 16,166); 351,676 routed (4 x 81,408 + 26,044), taps and fill aside | E16, C15 | unchanged | X05 |
| Engine cells (estimate about 24,000; 28,000 with the packet ring) | | 59,469 synthesized; 81,408 routed, of which 19,462 buffers | S45, E16 | unchanged | X05 |
| Top cells (estimate about 15,000) | | 16,166 synthesized; 26,044 routed, of which 9,478 buffers | C15 | unchanged | X05 |
| ECO changes, each level | <= 3% of the instances | | | 0 at each level | X05, S46, S49 |
| SLVT share, each level | <= 28% | 0% | `make slvt-check` | 0% | `make eco-slvt-check` |
| Engine utilization at RTL freeze | 54% +/- 0.5 | **74.47% at placement: missed, open** | E16 | | |
| Channels between engines | <= 12 um | 9.99 to 10.04 um | C15 | | |
| Cluster outline, height over width | about 1.6 | 483.88 / 303.2 um = 1.60 | C15 | | |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E16, C15 | as required | X05 |
| Static IR drop, engine share | <= 1.0% | 0.51% (worst rail) | S45 | 0.52% | S46 |
| Static IR drop, top share, 55 um lattice | <= 2.0% | 1.95% (worst rail) | S47 | 1.98% | S49 |
| Power on the workload, engine / cluster | estimate | 85.8 mW / 377.0 mW | S45, S47 | 87.2 mW / 383.6 mW | S46, S49 |
| Coverage, lines and branches, engine / cluster | >= 90% | 99.4% and 98.4% / 99.4% and 97.9% | S45, S47 | same RTL | S46, S49 |
| Mutants caught, engine / cluster | 85% all, 70% control | 87% and 100% / 90% and 95% | S45, S47 | same RTL | S46, S49 |

The drop at the other bump maps, recorded by `make ir-records` and `make
ir-sum` in the `make signoff` run of record S45 (at 1.22 ns power), is
listed below (top's worst drop; sum with the engine's own).

| Bump map | Top VDD | Top VSS | Summed VDD | Summed VSS |
|---|---|---|---|---|
| 55 um, moved 27.5 um in x | 1.73% | 1.88% | 1.32% | 2.38% |
| 55 um, moved 27.5 um in y | 1.84% | 1.76% | 2.35% | 1.66% |
| 55 um, moved 13.75 um in x and y | 1.40% | 1.85% | 1.91% | 2.35% |
| plan's 100 um map | 4.11% | 2.52% | 4.62% | 3.02% |
| 150 um map | 8.15% | 6.29% | 8.66% | 6.80% |

The top's figure is its worst drop anywhere, which the 2.0% share judges;
the summed figure adds each engine's own worst drop to the top's worst drop
over that engine's footprint. The moved lattices were run at 1.22 ns power
only. At 1.18 ns the derived lattice read 1.98% against 1.95% at 1.22 ns,
so their worst point (1.88%) may come near 2.0% there; it was not run.

The project's own checks, for what the sign-off command does not measure,
gave the results below, all in the `make signoff` run of record S45 at
commit bf46ef2; those that read the sign-off runs' parasitics and drop ran
after them in the same run.

| Check | Target | 820 MHz | 847 MHz |
|---|---|---|---|
| `make flat-timing` | every slack >= 0, four sessions | pass: setup +110.0 ps, hold +7.5 ps, across an engine port +110.0 ps and +35.7 ps | pass: setup +88.0 ps, hold +7.5 ps, across an engine port +88.0 ps and +35.7 ps |
| `make clock-tree-check` | port registers of both levels within 61 ps (59 ps at 847 MHz) of the mean arrival | pass: 39.4 ps at SS, 30.9 ps at FF (spreads 59.4 and 54.5 ps) | pass: the same arrivals |
| `make ir-sum` | engine plus top <= 3% a rail, 55 um lattice | pass: VDD 2.46%, VSS 1.49% | pass: VDD 2.50%, VSS 1.52% |
| `make scan-shift`, `eco-scan-shift` | every chain loads and unloads two patterns | pass: 8 engine chains (20,920 flip-flops), 9 cluster chains (4,054 top flip-flops) | pass |
| `make reset-check` | no control output unknown after reset, four-state | pass | same RTL |
| `make retrigger-check` | regular-expression outcome of rules whose trigger repeats inside the run, every placement | pass: 24 of 24 packets | same RTL |
| `make reach-gap-check` | regular-expression outcome of rules whose repetition is reached again after a gap | pass: 768 of 768 packets | same RTL |
| `make setting-reset` | every checker setting loads with its node across a core reset | pass: 240 writes | same RTL |
| `make clock-gate-check` | a gated clock rises only with its source clock | pass: `latency` and `directed` runs | same RTL |
| `make slvt-check` | at most 28% at each level | pass: 0% | pass: 0% |
| `make utilization-check` | engine 54% +/- 0.5 at placement, channels at most 12 um, outline ratio about 1.6 | **fail: 74.47%** (open, `signoff/pending`); channels 9.99 to 10.04 um, ratio 1.60 | |
| `make cluster-bumps-check` | bump files match the floorplan | pass | |
| `make engine-eco-equiv`, `cluster-eco-equiv` | each ECO round equal to the frozen netlist | | pass, both levels |
| `make engine-eco-frozen-check`, `cluster-eco-frozen-check` | macros and supply wires equal to the start | | pass, both levels; each DEF equal to its start byte for byte |
| `make queue-mutant-proof` | cluster mutant 23 equal to the event queue in every state | pass | same RTL |
| `make dr26-check`, `dr27-check` | no alert lost uncounted across a core reset; no acknowledged table write lost, at 1.22 and 1.18 ns | pass: DR-26 50 of 50 reset positions; DR-27 2,476 of 2,476 writes at each period | same RTL (DR-27 at 1.18 ns too) |

Each check has a self-test that runs it on a bad input kept in
`tests/cases/` or made at run time and expects it to fail (`make
hier-selftest`, `scan-shift-selftest`, `reset-check-selftest`,
`setting-reset-selftest`, `clock-gate-check-selftest`,
`dr26-check-selftest`, `dr27-check-selftest`, `engine-eco-selftest`,
`cluster-eco-selftest`, `queue-mutant-proof-selftest`,
`reach-gap-check-selftest`, which applies cluster mutant 94 and must see
the test fail); they passed in the same run. `make retrigger-check` has no self-test of its own: the
RTL before the checker change (commit 9d3e706) failed 8 of its 24
packets.

`make handoff REV=820` and `REV=847` collect each revision's views with a
manifest, and `make handoff-check` compares each level's view with flat
timing on the handed-off netlists and parasitics within 5 ps: the
cluster's at two ingress and two verdict pins, the engine's at one port
of each interface group, setup and hold at SS and FF. It was not run on
the layouts of this release. On the build of record S29 it passed on both revisions: worst difference 3.17 ps for the
cluster view and 4.31 ps for the engine view, at each revision. Its
self-test writes each level's view from a shifted SDC and must see the
check fail; it did (820 MHz: 23.21 ps and 14.76 ps). The engine's views
are timed on the sign-off parasitics. Timed on the layout flow's own
extraction, as the cluster's build read them, they differ from flat
timing (integration notes, section 8); flat timing across both levels
judges the paths through the engine ports and passes.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the engine flow through placement with its self-test, the
equivalence of the placed engine against the RTL, the early sign-off runs of
both levels, the floorplan and scan target check, the four-state reset
check, the checker setting test across a core reset, the gated clock
edge check, the DR-26 and DR-27 core reset tests, the test of rules
whose trigger repeats inside the run and the test of repetitions reached
again after a gap, each check of the project's own
with its self-test where it has one.
These run in four lanes side by side (the function checks of each level,
the layout steps, and the simulation checks). On a clean clone of commit
aa0ac52 with an empty `HOME` they passed in 17 minutes on 15 cores, beside
one sign-off run; the mutants of the cluster take the longest. Other
targets:

| Target | What it builds |
|---|---|
| `make engine-place`, `engine-final`, `engine-gds`, `engine-views` | the engine through placement, routing, GDS and timing views |
| `make cluster-place`, `cluster-final`, `cluster-gds` | the cluster top through placement, routing and the merged GDS, on the engine's views |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make signoff` | rebuilds both levels of both revisions to GDS (the 847 MHz one by the timing ECO), runs a whole sign-off of each with `--record` and every check of the project's own, side by side where they are independent, and prints where each verdict stands |
| `make engine-eco`, `cluster-eco`, `engine-eco-equiv`, `cluster-eco-equiv`, `engine-eco-frozen-check`, `cluster-eco-frozen-check` | the 847 MHz timing ECO rounds of each level, their proof against the frozen netlist and the frozen macro and supply check |
| `make signoff-engine-eco`, `signoff-cluster-eco`, `eco-flat-timing`, `eco-clock-tree-check`, `eco-ir-sum`, `eco-scan-shift`, `eco-slvt-check` | the sign-off runs and own checks of the 847 MHz revision |
| `make handoff REV=820`, `REV=847` | the hand-off views of a revision (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, manifest) in `build/handoff/REV/`, and `handoff-check` |
| `make setting-reset`, `clock-gate-check` | the checker setting test across a core reset, and the gated clock edge check |
| `make hier-checks`, `scan-shift`, `retrigger-check`, `reach-gap-check`, `dr26-check`, `dr27-check` | the project's own checks across the hierarchy, the scan shift test, the tests of rules whose trigger repeats inside the run and whose repetition is reached again after a gap, and the core reset tests of review findings DR-26 and DR-27 |
| `make cluster-bumps` | the bump feed points of the drop analysis, from the cluster floorplan |
| `make queue-mutant-proof` | the proof that cluster mutant 23 cannot be observed |
| `make study-aim-terms` | the router's sign-off estimate on the final cluster split into its terms against sign-off, path by path (run T01) |
| `make engine-equiv`, `engine-equiv-routed` | equivalence of the placed or routed engine against the RTL |
| `make ci-targets` | floorplan and scan targets of the placed layouts |

Each stage writes its database under `build/LEVEL/STAGE/` and is redone only
when the content of its inputs changes. `build/` may be a link to a scratch
folder.

The project needs the sign-off command `signoff` (configurations in
`signoff/`), and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`, plus OpenROAD,
KLayout and Verilator. `make signoff` is not part of continuous integration.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (with floorplan, clocking, power, bump lattice and budgets), interface, integration notes, constraints, verification, review table |
| `rtl/` | SystemVerilog: `engine/`, `cluster/` and `common/` wrappers |
| `models/` | simulation models of the two memory macros |
| `tb/` | reference model and the self-checking cluster testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages of each level and the hand-off views, in OpenROAD's commands |
| `eco/` | the 847 MHz timing ECO stage |
| `tools/` | tool-specific scripts, make include and log excerpts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run index and records |
