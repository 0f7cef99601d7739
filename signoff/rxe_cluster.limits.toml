# ----------------------------------------------------------------------
# rxe_cluster.limits.toml
# Cluster top sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                       # twice the planned 15,000

[limits]
ir_drop_pct = 2.0                   # top share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64     = 3.0
macro_mw.fakeregfile_128x64 = 2.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.22
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# West edge, payload from the flow scheduler
[[timing.port]]
name       = "ingress*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4
against    = "mean"

# East edge, verdicts to the policy block
[[timing.port]]
name       = "verdict*"
modes      = ["func"]
output_pct = [0, 50]
load_ff    = 15
against    = "mean"

# North edge, register port
[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10
against    = "mean"

# North edge, scan data in shift mode
[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
against    = "mean"

[[timing.port]]
name       = "scan_out*"
modes      = ["shift"]
output_pct = [0, 40]
load_ff    = 10
against    = "mean"

# ----------------------------------------------------------------------
# Throughput at 847 MHz and latency, from the cluster testbench
# ----------------------------------------------------------------------

[[goal]]
figure = "cluster_gbps_at_847mhz"
value  = "bench_cluster_bits_per_cycle * 0.847"
min    = 108.0

[[goal]]
figure = "verdict_latency_cycles"
value  = "bench_verdict_latency_cycles"
max    = 16

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze: 303.2 x 483.88 um
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 146700
max    = 146725
