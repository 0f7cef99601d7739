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

![Routed cluster of the 847 MHz revision, layout C14 after its ECO (run X04): four engines stacked north to south, the top's logic, memories and routes in the east strip; M2 to M6 drawn. Drawn by scripts/layout_picture.py from the ECO stage's GDS.](doc/images/rxe_cluster.png)

## Release 1.2

Release 1.2 is the commit that carries this README. Its figures come from
one `make signoff` at commit ed2e181 (record `runs/S29.rst`). The build
folder was empty at the start of that session: the layout step rebuilt
both levels of both revisions from the RTL to GDS (layouts E13 and C14,
timing ECO X04) from the same inputs, a few minutes before, and then
every sign-off and every check of the project's own ran once, with no
step run again. Later commits add records and documents only.

Since release 1.1 the engine's repetition checkers follow every trigger
through a record of the last 256 bytes, each string event carries a
window bit for each checker, and every check of the correlation unit is
made on true offsets in packets of any length, with anchors aged by
16,384-byte epochs (specification, sections 3.4 and 3.7). Review DR-17
is no longer a listed miss (`make retrigger-check`).

**820 MHz revision (1.22 ns): SIGNOFF PASS at both levels.** The engine
(layout E13, run S29, 28 checks) and the cluster (layout C14, run S30,
29 checks) each ended in SIGNOFF PASS.

**847 MHz revision (1.18 ns): SIGNOFF PASS at both levels.** The timing
ECO (run X04) left the engine unchanged and changed 327 cells of the top
(98 added, 215 resized, 14 moved; 1.34% of its instances, 3% allowed).
The engine's ECO run (S31, 29 checks) and the cluster's (S32, 30
checks) each ended in SIGNOFF PASS. The engine's frozen check starts
from the frozen routed netlist, since its ECO layout is the frozen layout
byte for byte, and judged ports, netlist, clock tree and logic (0
changes); `make engine-eco-frozen-check` requires the ECO DEF to equal
the frozen DEF while the start is a netlist (it does). The cluster's
frozen check starts from the frozen routed DEF and judged ports, pins,
pin order, outline and logic (0 changes).

`signoff run --release` passed at all four levels after the run, in its
build folder, each with the record check against `runs/signoff.csv`: the
820 MHz engine (run R13, 29 checks) and cluster (R14, 30 checks), and the
847 MHz engine (R15, 30 checks) and cluster (R16, 31 checks).

**Open.** Every own check of `make signoff` passed except one: the
engine utilization is 60.79% at placement (layout E13) against the
specification's 54% +/- 0.5 at RTL freeze, on the outline fixed at
freeze. The checker and epoch change adds 2,048 trigger-record and 512
node-age flip-flops and their logic; the scan flip-flops, memories and
taps alone fill 50.9% of the core, so the target cannot be met on this
outline without cutting function. It is listed in `signoff/pending`,
with one layout run on this RTL. Also open: memory power, which the
sign-off analysis counts about twice (an estimate, integration notes,
section 7); the hold margin of the cluster once the router's coupling
term is counted (studied on C13 only, run T01, since sign-off models no
crosstalk); the northmost east pin of lane 0, which stands 0.004 um
above its window, 0.984 um from the alert log memory where the window
keeps 1 um (integration notes, section 2); and the bench's sign-off
runs, which take 51 to 59 s in all,
over the 40 s above which the sign-off command notes that gate
simulation and mutants slow down. The mutant draws catch 26 of 30 at
each level (the bar) and 19 of 20 in control logic; of the eight
survivors, cluster mutant 23 is proved equal to the design (`make
queue-mutant-proof`), and the others, which no bench test catches, are
listed in the verification plan, section 7, with why each survives.

Release 1.1 (commit 7919605 and its records `runs/S24.rst`) signed off
the RTL before the checker and epoch change, with DR-17 as a listed
miss; its figures are in that record.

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
| Engine setup at SS | slack >= 0 | +0.158 ns | S29 | +0.118 ns | S31 |
| Engine hold, SS and FF, both modes | slack >= 0 | +0.0102 ns | S29 | +0.0102 ns | S31 |
| Cluster setup at SS | slack >= 0 | +0.106 ns | S30 | +0.182 ns | S32 |
| Cluster hold, SS and FF, both modes | slack >= 0 | +0.0113 ns | S30 | +0.0112 ns | S32 |
| Flat timing across both levels, SS and FF, both modes | slack >= 0 | setup +0.106 ns, hold +0.0101 ns; across an engine port +0.1826 ns and +0.0283 ns | `make flat-timing` | setup +0.116 ns, hold +0.0101 ns; across an engine port +0.1847 ns and +0.0289 ns | `make eco-flat-timing` |
| Clock arrival at the port registers of both levels | within 5% of the period or 30 ps of their mean | 49.6 ps from the mean at SS, 52.0 ps at FF (bar 61 ps) | `make clock-tree-check` | 49.1 ps at SS, 51.6 ps at FF (bar 59 ps) | `make eco-clock-tree-check` |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.73 bits a cycle) | S30, bench `test=workload` | same RTL | |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.928 bits a cycle) | S30 | same RTL | |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` | same RTL | |
| Total cells (estimate about 111,000) | | 170,703 synthesized (4 x 38,651 + 16,099); 240,021 routed (4 x 53,903 + 24,409), taps and fill aside | E13, C14 | 240,119 routed | X04 |
| Engine cells (estimate about 24,000; 28,000 with the packet ring) | | 38,651 synthesized; 53,903 routed, of which 14,031 buffers | S29 | unchanged | X04 |
| Top cells (estimate about 15,000) | | 16,099 synthesized; 24,409 routed, of which 8,042 buffers | S30 | 98 added, 215 resized, 14 moved | X04 |
| ECO changes, each level | <= 3% of the instances | | | engine 0 of 53,917, top 327 of 24,418 (1.34%) | X04 |
| SLVT share, each level | <= 28% | 0% | `make slvt-check` | engine 0%, top 1.0% (239 cells) | `make eco-slvt-check` |
| Engine utilization at RTL freeze | 54% +/- 0.5 | **60.79% at placement: missed, open** | E13 | | |
| Channels between engines | <= 12 um | 9.99 to 10.04 um | C14 | | |
| Cluster outline, height over width | about 1.6 | 483.88 / 303.2 um = 1.60 | C14 | | |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E13, C14 | as required | X04 |
| Static IR drop, engine share | <= 1.0% | VDD 0.51%, VSS 0.50% | S29 | VDD 0.52%, VSS 0.51% | S31 |
| Static IR drop, top share, 55 um lattice | <= 2.0% | VDD 1.91% (engine 3), VSS 1.87% (engine 3's counter memory) | S30 | VDD 1.94%, VSS 1.91% | S32 |
| Static IR drop, both levels summed, 55 um lattice | <= 3% | VDD 2.42%, VSS 1.47% | `make ir-sum` | VDD 2.46%, VSS 1.50% | `make eco-ir-sum` |
| Power on the workload, engine / cluster | estimate | 84.1 mW / 370.4 mW | S29, S30 | 85.5 mW / 376.8 mW | S31, S32 |
| Coverage, lines and branches, engine / cluster | >= 90% | 99.2% and 98.0% / 99.3% and 97.7% | S29, S30 | same RTL | |
| Mutants caught, engine / cluster | 85% all, 70% control | 87% and 95% / 87% and 95% | S29, S30 | same RTL | |

The drop at the other bump maps, recorded by `make ir-sum` in the same
run at 1.22 ns power, is listed below (top's worst drop; sum with the
engine's own).

| Bump map | Top VDD | Top VSS | Summed VDD | Summed VSS |
|---|---|---|---|---|
| 55 um, moved 27.5 um in x | 1.84% | 1.85% | 1.30% | 2.35% |
| 55 um, moved 27.5 um in y | 1.80% | 1.96% | 2.31% | 1.63% |
| 55 um, moved 13.75 um in x and y | 1.37% | 1.81% | 1.88% | 2.31% |
| plan's 100 um map | 4.03% | 2.47% | 4.54% | 2.97% |
| 150 um map | 8.01% | 6.18% | 8.51% | 6.68% |

The top's figure is its worst drop anywhere, which the 2.0% share judges;
the summed figure adds each engine's own worst drop to the top's worst drop
over that engine's footprint. The moved lattices were run at 1.22 ns power
only, and at 1.18 ns their worst point (1.96%) may pass 2.0%.

The project's own checks, for what the sign-off command does not measure,
gave the results below in the same run (record `runs/S29.rst`).

| Check | Target | 820 MHz | 847 MHz |
|---|---|---|---|
| `make flat-timing`, `eco-flat-timing` | every slack >= 0, four sessions | pass: setup +106.0 ps, hold +10.1 ps, across an engine port +182.6 ps and +28.3 ps | pass: setup +116.2 ps, hold +10.1 ps, across an engine port +184.7 ps and +28.9 ps |
| `make clock-tree-check`, `eco-clock-tree-check` | port registers of both levels within 61 ps (59 ps at 1.18 ns) of the mean arrival | pass: 49.6 ps at SS (port registers: top mean 537.6 ps, engines 511.5 ps), 52.0 ps at FF | pass: 49.1 ps at SS, 51.6 ps at FF |
| `make ir-sum`, `eco-ir-sum` | engine plus top <= 3% a rail, 55 um lattice | pass: VDD 2.42%, VSS 1.47% | pass: VDD 2.46%, VSS 1.50% |
| `make scan-shift`, `eco-scan-shift` | every chain loads and unloads two patterns | pass: 8 engine chains (15,474 flip-flops), 9 cluster chains (4,054 top flip-flops) | pass |
| `make reset-check` | no control output unknown after reset, four-state | pass | same RTL |
| `make retrigger-check` | regular-expression outcome of rules whose trigger repeats inside the run, every placement | pass: 24 of 24 packets | same RTL |
| `make setting-reset` | every checker setting loads with its node across a core reset | pass: 240 writes | same RTL |
| `make clock-gate-check` | a gated clock rises only with its source clock | pass: `latency` and `directed` runs | same RTL |
| `make slvt-check` | at most 28% at each level | pass: 0% | pass: engine 0%, top 1.0% |
| `make utilization-check` | engine 54% +/- 0.5 at placement, channels at most 12 um, outline ratio about 1.6 | **fail: 60.79%** (open, `signoff/pending`); channels 9.99 to 10.04 um, ratio 1.60 | |
| `make cluster-bumps-check` | bump files match the floorplan | pass | |
| `make engine-eco-equiv`, `cluster-eco-equiv` | each ECO round equal to the frozen netlist | | proved, both levels |
| `make engine-eco-frozen-check`, `cluster-eco-frozen-check` | macros and supply wires equal to the start; the engine's DEF equal to the frozen DEF while its sign-off starts from the netlist | | pass, both levels; engine DEF equal byte for byte |
| `make queue-mutant-proof` | cluster mutant 23 equal to the event queue in every state | pass: 14,858 points proved, 0 unproven | same RTL |
| `make dr26-check`, `dr27-check` | no alert lost uncounted across a core reset; no acknowledged table write lost, at 1.22 and 1.18 ns | pass: DR-26 50 of 50 reset positions; DR-27 2,476 of 2,476 writes at each period | same RTL (DR-27 at 1.18 ns too) |

Each check has a self-test that runs it on a bad input kept in
`tests/cases/` or made at run time and expects it to fail (`make
hier-selftest`, `scan-shift-selftest`, `reset-check-selftest`,
`setting-reset-selftest`, `clock-gate-check-selftest`,
`dr26-check-selftest`, `dr27-check-selftest`, `engine-eco-selftest`,
`cluster-eco-selftest`, `queue-mutant-proof-selftest`); they passed in
the same run. `make retrigger-check` has no self-test of its own: the
RTL before the checker change (commit 9d3e706) failed 8 of its 24
packets.

`make handoff REV=820` and `REV=847` collect each revision's views with a
manifest, and `make handoff-check` compares each level's view with flat
timing on the handed-off netlists and parasitics within 5 ps: the
cluster's at two ingress and two verdict pins, the engine's at one port
of each interface group, setup and hold at SS and FF. On the build of
record S29 it passed on both revisions: worst difference 3.17 ps for the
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
edge check, the DR-26 and DR-27 core reset tests and the test of rules
whose trigger repeats inside the run, each check of the project's own
with its self-test where it has one.
These run in four lanes side by side (the function checks of each level,
the layout steps, and the simulation checks). On a clean clone of commit
230473b with an empty `HOME` they passed in 44 minutes on 15 cores, beside
two sign-off runs; the mutants of the cluster take the longest. Other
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
| `make hier-checks`, `scan-shift`, `retrigger-check`, `dr26-check`, `dr27-check` | the project's own checks across the hierarchy, the scan shift test, the test of rules whose trigger repeats inside the run and the core reset tests of review findings DR-26 and DR-27 |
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
