# ----------------------------------------------------------------------
# rxe_engine.limits.toml
# Match engine sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                       # twice the planned 24,000

[limits]
ir_drop_pct = 1.0                   # engine share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# ----------------------------------------------------------------------
# Throughput at 847 MHz, from the cluster workload
# ----------------------------------------------------------------------

[[goal]]
figure = "engine_gbps_at_847mhz"
value  = "bench_engine_bits_per_cycle * 0.847"
min    = 27.0

# ----------------------------------------------------------------------
# Outline, fixed at RTL freeze: 259.2 x 110.97 um for 54% utilization
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 28760
max    = 28767
