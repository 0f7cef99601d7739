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

![Routed cluster, run C06: four engines stacked north to south, the top's logic, memories and M7 routes in the east strip; M2 to M7 drawn](doc/images/rxe_cluster.png)

## Status

Not signed off. Both levels are routed to GDS at 1.22 ns and meet setup and
hold at sign-off on extracted wires. The engine's whole sign-off run passes
every check but the mutant score; the cluster's fails on static IR drop
(the top grid does not yet feed the engines well) and had not finished its
deck and goal checks when this was written. The 847 MHz timing ECO, RTL
freeze with the engine outline at 54% utilization, flat timing across the
levels and the summed IR drop are open. The cluster flow's own shift-mode
timing report stops on six endpoints that only the reset test bypass
reaches, so `make cluster-final` ends in an error after it has written the
final database (the sign-off command's constraint checks pass). Every open
sign-off item is a row of `signoff/pending` with its figure.

The figures below come from the runs named in the last column, on the
sources of commit 9e4aa29 (the RTL has not changed since commit 55419bc).

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Engine setup at SS, 1.22 ns | slack >= 0 | +0.162 ns | engine sign-off, E10 |
| Engine hold at SS and FF, both modes | slack >= 0 | +0.007 ns | engine sign-off, E10 |
| Cluster setup at SS, 1.22 ns | slack >= 0 | +0.120 ns | cluster sign-off, C06 |
| Cluster hold at SS and FF, both modes | slack >= 0 | +0.0145 ns | cluster sign-off, C06 |
| 847 MHz revision (1.18 ns), both levels | slack >= 0 | not run | open |
| Cluster throughput at 847 MHz | >= 108 Gb/s | 108.2 Gb/s (127.76 bits a cycle) | bench `test=workload` |
| Engine throughput at 847 MHz (lowest) | >= 27 Gb/s | 27.04 Gb/s (31.927 bits a cycle) | bench `test=workload` |
| Verdict latency | <= 16 cycles | 11 cycles | bench `test=latency` |
| Engine cells (estimate) | about 24,000 | 24,913 synthesized; 37,824 routed, of which 11,672 buffers | E10 |
| Top cells (estimate) | about 15,000 | 14,817 synthesized | C05 |
| SLVT share, each level | <= 28% | 0% (LVT and RVT only) | E10, C06 |
| Engine utilization at RTL freeze | 54% | 58.4% at placement (RTL not frozen) | E08 |
| Channels between engines | <= 12 um | 10 um | C06 |
| Cluster outline, height over width | about 1.6 | 456 / 280 um = 1.63 | C06 |
| Layers | engine M1 to M6, top M1 to M7, M8 and M9 power | as required | E10, C06 |
| Static IR drop, engine share | <= 1.0% | VDD 0.51%, VSS 0.63% | engine sign-off, E10 |
| Static IR drop, top share | <= 2.0% | VDD 27.3%, VSS 31.0% | cluster sign-off, C06 |
| Coverage, lines and branches | >= 90% | met | engine sign-off |
| Mutants caught, engine / cluster | 85% all, 70% control | 80% and 90% / 83% and 95% | M01 |

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the engine flow through placement with its self-test, the
equivalence of the placed engine against the RTL, the early sign-off runs of
both levels, the floorplan and scan target check and the four-state reset
check, each check of the project's own with its self-test. Other targets:

| Target | What it builds |
|---|---|
| `make engine-place`, `engine-final`, `engine-gds`, `engine-views` | the engine through placement, routing, GDS and timing views |
| `make cluster-place`, `cluster-final`, `cluster-gds` | the cluster top through placement, routing and the merged GDS, on the engine's views |
| `make reset-check` | four-state check that no control output is unknown after reset |
| `make engine-equiv`, `engine-equiv-routed` | equivalence of the placed or routed engine against the RTL |
| `make ci-targets` | floorplan and scan targets of the placed layouts |

Each stage writes its database under `build/LEVEL/STAGE/` and is redone only
when the content of its inputs changes. `build/` may be a link to a scratch
folder.

The project needs the sign-off command `signoff` (configurations in
`signoff/`), and the synthesis, layout, simulation and equivalence tools
listed with their versions and steps in `tools/README.rst`, plus OpenROAD,
KLayout and Verilator.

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
