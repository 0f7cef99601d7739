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

![Routed cluster, run C08: four engines stacked north to south, the top's logic, memories and routes in the east strip; M2 to M7 drawn](doc/images/rxe_cluster.png)

## Status

RTL frozen at commit bd27c1d (the packet ring); the sources in `rtl/` have
not changed since. The outlines were fixed at freeze: the engine is
259.2 x 110.97 um (28,763 um2), 54.0% full at placement, and the cluster is
303.2 x 483.88 um (146,713 um2), 1.60 times as tall as it is wide, with
10 um channels between the engines.

The engine is signed off at 1.22 ns: its whole sign-off run ends in
SIGNOFF PASS (run S03). The cluster is routed to a merged GDS on the frozen
engine (run C08), and its whole sign-off run is open only on the static
drop: the top's share reads 3.99% on VDD and 5.63% on VSS against 2% (run
S04), after three grids, and the drop of both levels summed is 4.5% and 6.1%
against 3%. A second trigger inside a repetition run is a listed miss
(review DR-17). The 847 MHz timing ECO has not been started, and
`make signoff` has been run step by step rather than as one target. Every
open sign-off item is a row of `signoff/pending` with its figure and cause,
and the project's own checks are listed below the table.

The figures below come from the runs named in the last column, on the
sources of commit 24ef003 (engine runs E11 and S03 at commit 5f15195, whose
layout and RTL are the same).

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Engine setup at SS, 1.22 ns | slack >= 0 | +0.189 ns | S03 |
| Engine hold at SS and FF, both modes | slack >= 0 | +0.0096 ns | S03 |
| Cluster setup at SS, 1.22 ns | slack >= 0 | +0.201 ns | S04 |
| Cluster hold at SS and FF, both modes | slack >= 0 | +0.0129 ns | S04 |
| Flat timing across both levels, SS and FF, both modes | slack >= 0 | setup +0.188 ns, hold +0.0081 ns | `make flat-timing` |
| 847 MHz revision (1.18 ns), both levels | slack >= 0 | not run | open |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.76 bits a cycle) | bench `test=workload` |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.927 bits a cycle) | bench `test=workload` |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` |
| Engine cells (estimate) | about 24,000 | 27,938 synthesized; 41,155 routed, of which 12,530 buffers | S03 |
| Top cells (estimate) | about 15,000 | 16,080 synthesized; 25,021 routed, of which 8,598 buffers | S04 |
| SLVT share, each level | <= 28% | 0% (LVT and RVT only) | `make slvt-check` |
| Engine utilization at RTL freeze | 54% | 54.0% at placement | E11, `make utilization-check` |
| Channels between engines | <= 12 um | 9.99 to 10.04 um | C08, `make utilization-check` |
| Cluster outline, height over width | about 1.6 | 483.88 / 303.2 um = 1.60 | C08 |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E11, C08 |
| Static IR drop, engine share | <= 1.0% | VDD 0.51%, VSS 0.50% | S03 |
| Static IR drop, top share | <= 2.0% | VDD 3.99%, VSS 5.63% (open) | S04 |
| Static IR drop, both levels summed, 100 um bumps | <= 3% | VDD 4.50%, VSS 6.13% (open); at 150 um 8.55%, 7.41% | `make ir-sum` |
| Coverage, lines and branches, engine / cluster | >= 90% | 99.2% and 98.5% / 99.3% and 97.9% | S03, S04 |
| Mutants caught, engine / cluster | 85% all, 70% control | 90% and 95% / 90% and 100% | S03, S04 |

The project's own checks, for what the sign-off command does not measure,
gave the results below on the layouts of runs E11 and C08.

| Check | Target | Result |
|---|---|---|
| `make flat-timing` | every slack >= 0, four sessions | pass: setup +188.4 ps, hold +8.1 ps at FF, worst path across an engine port +193.4 ps setup and +8.1 ps hold |
| `make clock-tree-check` | port registers of both levels within the per-level skew bar | pass: 33.1 ps from the mean at SS and 30.1 ps at FF, bar 61 ps |
| `make ir-sum` | engine plus top <= 3% a rail, at 100 um and 150 um bumps | fails: 4.50% and 6.13% at 100 um, 8.55% and 7.41% at 150 um |
| `make scan-shift` | every chain loads and unloads two patterns | pass: 8 engine chains, 9 cluster chains |
| `make reset-check` | no control output unknown after reset, four-state | pass |
| `make slvt-check`, `utilization-check` | 28%, 54%, 12 um, ratio about 1.6 | pass |
| `make known-misses` | listed misses still as listed | one: a second trigger inside a repetition run (review DR-17) |

Each check has a self-test that runs it on a bad input kept in
`tests/cases/` and expects it to fail (`make hier-selftest`,
`scan-shift-selftest`, `reset-check-selftest`).

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the engine flow through placement with its self-test, the
equivalence of the placed engine against the RTL, the early sign-off runs of
both levels, the floorplan and scan target check and the four-state reset
check, each check of the project's own with its self-test. Other targets:

| Target | What it builds |
|---|---|
| `make engine-place`, `engine-final`, `engine-gds`, `engine-views` | the engine through placement, routing, GDS and timing views |
| `make cluster-place`, `cluster-final`, `cluster-gds` | the cluster top through placement, routing and the merged GDS, on the engine's views |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of each and every check of the project's own, and prints where each verdict stands |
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
| `doc/` | specification (with floorplan, clocking, power and budgets), interface, constraints, verification, review table |
| `rtl/` | SystemVerilog: `engine/`, `cluster/` and `common/` wrappers |
| `models/` | simulation models of the two memory macros |
| `tb/` | reference model and the self-checking cluster testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout stages of each level, in OpenROAD's commands |
| `tools/` | tool-specific scripts, make include and log excerpts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run index and records |
