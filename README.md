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

![Routed cluster of the 847 MHz revision, layout C13 after its ECO (run X03): four engines stacked north to south, the top's logic, memories and routes in the east strip; M2 to M6 drawn](doc/images/rxe_cluster.png)

## Present state (commit after c69af65): not signed off

The engine RTL changed after release 1.1: repetition checkers follow every
trigger, each string event carries a window bit for each checker, and every
check is made on true offsets in packets of any length (specification 3.4
and 3.7). Both levels and both revisions were laid out again (runs E13,
C14, X04) and `make signoff` ran once at commit 7d74392 on those layouts
(record `runs/S28/verdicts.txt`). Its own checks passed except the engine
utilization (60.79% against 54%, listed in `signoff/pending`) and one
self-test (`selftest: changed gate MISSED`, not yet examined). All four
sign-off runs ended SIGNOFF FAIL on two items: design (the bench had 13
runs, at most 12 are allowed; the long-packet cases were moved into the
latency run afterwards, not re-run through sign-off) and mutants (not yet
examined on that run). Slack, electrical, DRC, LVS, IR and the other items
passed; flat timing +106.0/+10.1 ps (820 MHz) and +116.2/+10.1 ps (847 MHz).
The figures of release 1.1 below belong to commit 9d3e706 and its RTL.
DR-17 is no longer a listed miss (`make retrigger-check`).

## Release 1.1

Release 1.1 is the commit that carries this README. Its figures come
from `make signoff` from a clean clone of commit 7919605 with an empty
build folder and an empty `HOME` (record `runs/S24.rst`): both levels of
both revisions rebuilt from the RTL to GDS, the timing ECO of both
levels, a whole sign-off of each level and revision with `--record`, and
every check of the project's own. It ran once, without a step run again,
and ended with every step passing in 178 minutes. The layouts are the
same, byte for byte, as those of release 1.0 (runs S20 to S23). The
later commits add records, documents, the sign-off estimate study (run
T01) and the engine view's hand-off check, with which the hand-offs were
built and checked (commit f624263, record S24, section 6).

**820 MHz revision (1.22 ns): SIGNOFF PASS at both levels.** The engine
(layout E12, run S24) and the cluster (layout C13, run S25) each ended
in SIGNOFF PASS.

**847 MHz revision (1.18 ns): SIGNOFF PASS at both levels.** The timing
ECO left the engine unchanged (no repair was needed) and resized 24
cells of the top (run X03). The engine's ECO run (S26) and the
cluster's (S27) each ended in SIGNOFF PASS. The engine's frozen check
starts from the frozen routed netlist, since its ECO layout is the
frozen layout byte for byte and a DEF start is refused as the final
layout itself. It judged ports, netlist, clock tree and logic (0 cells
added, removed or resized). The physical kinds rest on `make
engine-eco-frozen-check`, which requires the ECO DEF to equal the frozen
DEF while the start is a netlist (it does, sha256 b507bb8c...) and stops
`make signoff-engine-eco` otherwise. The cluster's frozen check starts
from the frozen routed DEF and judged ports, pins, pin order, outline
and logic. `signoff/pending` is empty.

`signoff run --release` passed at all four levels after the run, in its
build folder, each with the record check against `runs/signoff.csv`:
the 820 MHz engine (run R09) and cluster (R10), and the 847 MHz engine
(R11) and cluster (R12).

Open: the listed miss DR-17; the engine views on which the cluster was
built and signed off, which differ from flat timing by up to 13.1 ps at
`payload_ready` (flat timing across both levels judges those paths, and
passes); the hold margin of the 820 MHz cluster once the router's
coupling term is counted, +0.4 ps on its worst path (run T01, since
sign-off models no crosstalk); and memory power, which the sign-off
analysis counts about twice (an estimate, see the integration notes,
section 7). The mutant draws catch 28 of 30 (engine, bar 26) and 27 of
30 (cluster). Of the five survivors, cluster mutant 22 is proved equal
to the design (`make queue-mutant-proof`); the other four, which no
bench test catches, and two other known test weaknesses are listed in
the verification plan, section 7.

Review findings DR-26 (an `ALERT_TAIL` write held across a core reset lost
alerts uncounted) and DR-27 (a core reset one cycle after the acknowledge
of an action or checker setting write could lose a write the host saw
acknowledged) are fixed in the top's RTL of this release (layout C13) and
checked by `make dr26-check` and `dr27-check`, each with a self-test on
the old behaviour, and by the cluster bench's `reset_core` run. The one
listed miss left is the second trigger inside a repetition run (DR-17).

The static drop is signed off at the derived bump lattice only: VDD bumps
on a 55 um square lattice through the cluster's origin and VSS bumps
offset by half a pitch (specification 9.2). Each cluster's origin must be
on a lattice point, and no cluster may be mirrored. At other
registrations and at the plan's 100 um and 150 um maps the drop is
recorded, not judged, as listed below. The RTL was frozen at commit
bd27c1d and changed since for review DR-25 (engine) and for DR-26 and
DR-27 (top). The outlines are those
fixed at freeze: the engine is 259.2 x 110.97 um and the cluster
303.2 x 483.88 um.

| Target (specification) | Required | 820 MHz | Run | 847 MHz | Run |
|---|---|---|---|---|---|
| Engine setup at SS | slack >= 0 | +0.164 ns | S24 | +0.124 ns | S26 |
| Engine hold, SS and FF, both modes | slack >= 0 | +0.0105 ns | S24 | +0.0105 ns | S26 |
| Cluster setup at SS | slack >= 0 | +0.108 ns | S25 | +0.135 ns | S27 |
| Cluster hold, SS and FF, both modes | slack >= 0 | +0.0092 ns | S25 | +0.0092 ns | S27 |
| Flat timing across both levels, SS and FF, both modes | slack >= 0 | setup +0.108 ns, hold +0.0092 ns; across an engine port +0.1225 ns and +0.0129 ns | `make flat-timing` | setup +0.119 ns, hold +0.0092 ns; across an engine port +0.128 ns and +0.0122 ns | `make eco-flat-timing` |
| Clock arrival at the port registers of both levels | within 5% of the period or 30 ps of their mean | 33.8 ps from the mean at SS, 31.1 ps at FF (bar 61 ps) | `make clock-tree-check` | 33.9 ps at SS, 31.2 ps at FF (bar 59 ps) | `make eco-clock-tree-check` |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.73 bits a cycle) | S25, bench `test=workload` | same RTL | |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.927 bits a cycle) | S25 | same RTL | |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` | same RTL | |
| Total cells (estimate about 111,000) | | 127,206 synthesized (4 x 27,770 + 16,126); 182,869 routed (4 x 39,794 + 23,693), taps and fill aside | E12, C13 | the same | X03 |
| Engine cells (estimate about 24,000; 28,000 with the packet ring) | | 27,770 synthesized; 39,794 routed, of which 11,180 buffers | S24 | unchanged | X03 |
| Top cells (estimate about 15,000) | | 16,126 synthesized; 23,693 routed, of which 7,300 buffers | S25 | 24 cells resized | X03 |
| ECO changes, each level | <= 3% of the instances | | | engine 0 of 39,808, top 24 of 23,702 (0.10%) | X03 |
| SLVT share, each level | <= 28% | 0% | `make slvt-check` | engine 0%, top 0.07% (17 cells) | `make eco-slvt-check` |
| Engine utilization at RTL freeze | 54% | 53.94% at placement | E12 | | |
| Channels between engines | <= 12 um | 9.99 to 10.04 um | C13 | | |
| Cluster outline, height over width | about 1.6 | 483.88 / 303.2 um = 1.60 | C13 | | |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E12, C13 | as required | X03 |
| Static IR drop, engine share | <= 1.0% | VDD 0.51%, VSS 0.50% | S24 | VDD 0.52%, VSS 0.51% | S26 |
| Static IR drop, top share, 55 um lattice | <= 2.0% | VDD 1.90% (engine 3), VSS 1.90% (engine 3's counter memory) | S25 | VDD 1.93%, VSS 1.94% | S27 |
| Static IR drop, both levels summed, 55 um lattice | <= 3% | VDD 2.40%, VSS 1.46% | `make ir-sum` | VDD 2.45%, VSS 1.49% | `make eco-ir-sum` |
| Power on the workload, engine / cluster | estimate | 83.4 mW / 367.6 mW | S24, S25 | 84.8 mW / 374.0 mW | S26, S27 |
| Coverage, lines and branches, engine / cluster | >= 90% | 99.2% and 98.5% / 99.3% and 97.9% | S24, S25 | same RTL | |
| Mutants caught, engine / cluster | 85% all, 70% control | 93% and 100% / 90% and 100% | S24, S25 | same RTL | |

The drop at the other bump maps, recorded by `make ir-sum` in the same
run at 1.22 ns power, is listed below (top's worst drop; sum with the
engine's own).

| Bump map | Top VDD | Top VSS | Summed VDD | Summed VSS |
|---|---|---|---|---|
| 55 um, moved 27.5 um in x | 1.92% | 1.83% | 1.30% | 2.33% |
| 55 um, moved 27.5 um in y | 1.79% | 1.98% | 2.30% | 1.62% |
| 55 um, moved 13.75 um in x and y | 1.36% | 1.80% | 1.87% | 2.30% |
| plan's 100 um map | 4.00% | 2.45% | 4.51% | 2.95% |
| 150 um map | 7.94% | 6.13% | 8.45% | 6.63% |

The top's figure is its worst drop anywhere, which the 2.0% share judges;
the summed figure adds each engine's own worst drop to the top's worst drop
over that engine's footprint. The moved lattices were run at 1.22 ns power
only, and at 1.18 ns their worst point (1.98%) may pass 2.0%.

The project's own checks, for what the sign-off command does not measure,
gave the results below in the same run.

| Check | Target | 820 MHz | 847 MHz |
|---|---|---|---|
| `make flat-timing`, `eco-flat-timing` | every slack >= 0, four sessions | pass: setup +108.2 ps, hold +9.2 ps, across an engine port +122.5 ps and +12.9 ps | pass: setup +118.5 ps, hold +9.2 ps, across an engine port +128.4 ps and +12.2 ps |
| `make clock-tree-check`, `eco-clock-tree-check` | port registers of both levels within 61 ps (59 ps at 1.18 ns) of the mean arrival | pass: 33.8 ps at SS (port registers: top mean 555.1 ps, engines 526.6 ps), 31.1 ps at FF | pass: 33.9 ps at SS, 31.2 ps at FF |
| `make ir-sum`, `eco-ir-sum` | engine plus top <= 3% a rail, 55 um lattice | pass: VDD 2.40%, VSS 1.46% | pass: VDD 2.45%, VSS 1.49% |
| `make scan-shift`, `eco-scan-shift` | every chain loads and unloads two patterns | pass: 8 engine chains, 9 cluster chains | pass |
| `make reset-check` | no control output unknown after reset, four-state | pass | same RTL |
| `make setting-reset` | every checker setting loads with its node across a core reset | pass: 240 writes | same RTL |
| `make clock-gate-check` | a gated clock rises only with its source clock | pass: `latency` and `directed` runs | same RTL |
| `make slvt-check`, `utilization-check` | 28%, 54%, 12 um, ratio about 1.6 | pass: 0%, 53.94%, 9.99 to 10.04 um, 1.60 | SLVT: engine 0%, top 0.07% |
| `make cluster-bumps-check` | bump files match the floorplan | pass | |
| `make engine-eco-equiv`, `cluster-eco-equiv` | each ECO round equal to the frozen netlist | | proved, both levels |
| `make engine-eco-frozen-check`, `cluster-eco-frozen-check` | macros and supply wires equal to the start; the engine's DEF equal to the frozen DEF while its sign-off starts from the netlist | | pass, both levels; engine DEF equal byte for byte |
| `make queue-mutant-proof` | cluster mutant 22 equal to the event queue in every state | pass: 14,489 points proved, 0 unproven | same RTL |
| `make dr26-check`, `dr27-check` | no alert lost uncounted across a core reset; no acknowledged table write lost, at 1.22 and 1.18 ns | pass: DR-26 50 of 50 reset positions; DR-27 2,476 of 2,476 writes at each period | same RTL (DR-27 at 1.18 ns too) |
| `make known-misses` | listed misses still as listed | DR-17 | same RTL |

Each check has a self-test that runs it on a bad input kept in
`tests/cases/` or made at run time and expects it to fail (`make
hier-selftest`, `scan-shift-selftest`, `reset-check-selftest`,
`setting-reset-selftest`, `clock-gate-check-selftest`,
`dr26-check-selftest`, `dr27-check-selftest`, `engine-eco-selftest`, `cluster-eco-selftest`, `queue-mutant-proof-selftest`); they passed in the same run.

`make handoff REV=820` and `REV=847` collect each revision's views with a
manifest, and `make handoff-check` compares each level's view with flat
timing on the handed-off netlists and parasitics within 5 ps: the
cluster's at two ingress and two verdict pins, the engine's at one port
of each interface group, setup and hold at SS and FF. At commit
f624263, on a copy of the release build, it passed on both revisions: worst difference 3.26 ps (820 MHz) and 3.25 ps (847 MHz) for the cluster view and 3.65 ps at both for the engine view. Its self-test writes each
level's view with a raised derate and must see the check fail; it did.
The engine's views are timed on the sign-off parasitics. Timed on the
layout flow's own extraction, as the cluster's build read them, they
were up to 13.1 ps off at `payload_ready` (integration notes, section 8).

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the engine flow through placement with its self-test, the
equivalence of the placed engine against the RTL, the early sign-off runs of
both levels, the floorplan and scan target check, the four-state reset
check, the checker setting test across a core reset, the gated clock
edge check and the DR-26 and DR-27 core reset tests, each check of the project's own with its self-test.
These run in four lanes side by side (the function checks of each level,
the layout steps, and the simulation checks), about 13 minutes on 15
cores. Other targets:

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
| `make hier-checks`, `scan-shift`, `known-misses`, `dr26-check`, `dr27-check` | the project's own checks across the hierarchy, the scan shift test, the listed misses and the core reset tests of review findings DR-26 and DR-27 |
| `make cluster-bumps` | the bump feed points of the drop analysis, from the cluster floorplan |
| `make queue-mutant-proof` | the proof that cluster mutant 22 cannot be observed |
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
