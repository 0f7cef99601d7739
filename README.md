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

![Routed cluster, run C11 of the closing sign-off: four engines stacked north to south, the top's logic, memories and routes in the east strip; M2 to M6 drawn](doc/images/rxe_cluster.png)

## Status

The 820 MHz revision (1.22 ns) passes sign-off at both levels: one `make
signoff` from a clean checkout of commit f884e42 (run S06 for the engine, S07
for the cluster, on layouts E12 and C11) ended in SIGNOFF PASS at the engine
and at the cluster, and took 112 minutes. Of the project's own checks in the
same run all passed but one: the clock arrival across levels, where a top
port register sits 63.7 ps from the mean arrival at SS against the 61 ps bar
(the top's registers are clocked about 40 ps after the engines'), so the
design is not yet signed off as a whole. That item is a row of
`signoff/pending`. Flat timing across both levels, which counts that skew,
passes. The RTL was frozen at commit bd27c1d and changed once since, for
review DR-25 (a core reset after a checker setting load). The outlines are
those fixed at freeze: the engine is 259.2 x 110.97 um and the cluster
303.2 x 483.88 um.

The static drop is signed off at the derived bump lattice only: VDD bumps on a
55 um square lattice through the cluster's origin and VSS bumps offset by half
a pitch (specification 9.2). Each cluster's origin must be on a lattice point,
and no cluster may be mirrored. At other registrations and at the plan's
100 um and 150 um maps the drop is recorded, not judged, as listed below. A
second trigger inside a repetition run is a listed miss (review DR-17).

The 847 MHz revision (1.18 ns) is not signed off. The engine's ECO stage
exists, and its first round on the closing engine found nothing to repair
(run X01: sign-off setup +0.124 ns and hold +0.0105 ns at 1.18 ns); the
cluster's ECO stage, the ECO sign-off runs and the release are open. `make handoff REV=820` builds the 820 MHz hand-off views.

The figures below come from the closing run at commit f884e42.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Engine setup at SS, 1.22 ns | slack >= 0 | +0.164 ns | S06 |
| Engine hold at SS and FF, both modes | slack >= 0 | +0.0105 ns | S06 |
| Cluster setup at SS, 1.22 ns | slack >= 0 | +0.173 ns | S07 |
| Cluster hold at SS and FF, both modes | slack >= 0 | +0.0130 ns | S07 |
| Flat timing across both levels, SS and FF, both modes | slack >= 0 | setup +0.115 ns, hold +0.0105 ns at FF; across an engine port +0.193 ns and +0.0226 ns | `make flat-timing` |
| 847 MHz revision (1.18 ns), both levels | slack >= 0 | not signed off; engine ECO round 1: setup +0.124 ns, hold +0.0105 ns, no change needed | X01, open |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.76 bits a cycle) | S07, bench `test=workload` |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.927 bits a cycle) | S06, bench `test=workload` |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` |
| Total cells (estimate about 111,000) | | 127,338 synthesized (4 x 27,770 + 16,258); 183,711 routed (4 x 39,794 + 24,535), taps and fill aside | E12, C11 |
| Engine cells (estimate about 24,000; 28,000 with the packet ring) | | 27,770 synthesized; 39,794 routed, of which 11,180 buffers | S06 |
| Top cells (estimate about 15,000) | | 16,258 synthesized; 24,535 routed, of which 7,785 buffers | S07 |
| SLVT share, each level | <= 28% | 0% (engine 0 of 39,794, top 0 of 24,535) | `make slvt-check` |
| Engine utilization at RTL freeze | 54% | 53.94% at placement | E12, `make utilization-check` |
| Channels between engines | <= 12 um | 9.99 to 10.04 um | C11, `make utilization-check` |
| Cluster outline, height over width | about 1.6 | 483.88 / 303.2 um = 1.60 | C11 |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E12, C11 |
| Static IR drop, engine share | <= 1.0% | VDD 0.51%, VSS 0.50% | S06 |
| Static IR drop, top share, 55 um lattice | <= 2.0% | VDD 1.90% (engine 3), VSS 1.90% (engine 3's counter memory) | S07 |
| Static IR drop, both levels summed, 55 um lattice | <= 3% | VDD 2.41%, VSS 1.46% | `make ir-sum` |
| Static IR drop, summed, at 1.18 ns power | <= 3% (top <= 2.0%) | VDD 2.45%, VSS 1.49% (top 1.93%, 1.94%) | `make ir-sum`, recorded |
| Power on the workload, engine / cluster | estimate | 83.5 mW / 367.7 mW at 1.22 ns; 84.9 mW / 374 mW at 1.18 ns | S06, S07 |
| Coverage, lines and branches, engine / cluster | >= 90% | 99.2% and 98.5% / 99.3% and 97.9% | S06, S07 |
| Mutants caught, engine / cluster | 85% all, 70% control | 93% and 100% / 90% and 100% | S06, S07 |

The drop at the other bump maps, recorded by `make ir-sum` in the same run, is
listed below (top's worst drop; sum with the engine's own).

| Bump map | Top VDD | Top VSS | Summed VDD | Summed VSS |
|---|---|---|---|---|
| 55 um, at 1.18 ns power | 1.93% | 1.94% | 2.45% | 1.49% |
| 55 um, moved 27.5 um in x | 1.92% | 1.83% | 1.30% | 2.33% |
| 55 um, moved 27.5 um in y | 1.79% | 1.98% | 2.30% | 1.63% |
| 55 um, moved 13.75 um in x and y | 1.36% | 1.80% | 1.87% | 2.30% |
| plan's 100 um map | 4.00% | 2.45% | 4.51% | 2.96% |
| 150 um map | 7.95% | 6.13% | 8.46% | 6.63% |

The top's figure is its worst drop anywhere, which the 2.0% share judges;
the summed figure adds each engine's own worst drop to the top's worst drop
over that engine's footprint. The moved lattices were run at 1.22 ns power
only; at 1.18 ns their worst point (1.98%) may pass 2.0%.

The project's own checks, for what the sign-off command does not measure,
gave the results below in the same run.

| Check | Target | Result |
|---|---|---|
| `make flat-timing` | every slack >= 0, four sessions | pass: setup +115.0 ps, hold +10.5 ps at FF, across an engine port +193.0 ps and +22.6 ps |
| `make clock-tree-check` | port registers of both levels within 61 ps of the mean arrival | fails at SS: 63.7 ps at `u_alert_log.alert_q[48]` (top mean 560.0 ps, engine mean 506.3 ps); FF passes with 40.4 ps |
| `make ir-sum` | engine plus top <= 3% a rail, 55 um lattice | pass: VDD 2.41%, VSS 1.46% |
| `make scan-shift` | every chain loads and unloads two patterns | pass: 8 engine chains, 9 cluster chains |
| `make reset-check` | no control output unknown after reset, four-state | pass |
| `make setting-reset` | every checker setting loads with its node across a core reset | pass: 240 writes |
| `make clock-gate-check` | a gated clock rises only with its source clock | pass: `latency` and `directed` runs |
| `make slvt-check`, `utilization-check` | 28%, 54%, 12 um, ratio about 1.6 | pass: 0%, 53.94%, 9.99 to 10.04 um, 1.60 |
| `make cluster-bumps-check` | bump files match the floorplan | pass |
| `make known-misses` | listed misses still as listed | one: a second trigger inside a repetition run (review DR-17) |

Each check has a self-test that runs it on a bad input kept in
`tests/cases/` and expects it to fail (`make hier-selftest`,
`scan-shift-selftest`, `reset-check-selftest`, `setting-reset-selftest`,
`clock-gate-check-selftest`); they passed in the same run.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the engine flow through placement with its self-test, the
equivalence of the placed engine against the RTL, the early sign-off runs of
both levels, the floorplan and scan target check, the four-state reset
check, the checker setting test across a core reset and the gated clock
edge check, each check of the project's own with its self-test. Other
targets:

| Target | What it builds |
|---|---|
| `make engine-place`, `engine-final`, `engine-gds`, `engine-views` | the engine through placement, routing, GDS and timing views |
| `make cluster-place`, `cluster-final`, `cluster-gds` | the cluster top through placement, routing and the merged GDS, on the engine's views |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of each with `--record` and every check of the project's own, side by side where they are independent, and prints where each verdict stands |
| `make engine-eco`, `engine-eco-equiv`, `engine-eco-frozen-check` | the 847 MHz timing ECO rounds of the engine, their proof against the frozen netlist and the frozen macro and supply check |
| `make handoff REV=820` | the hand-off views of a revision (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, manifest) in `build/handoff/REV/`, and `handoff-check` |
| `make setting-reset`, `clock-gate-check` | the checker setting test across a core reset, and the gated clock edge check |
| `make hier-checks`, `scan-shift`, `known-misses` | the project's own checks across the hierarchy, the scan shift test and the listed misses |
| `make cluster-bumps` | the bump feed points of the drop analysis, from the cluster floorplan |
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
