# ----------------------------------------------------------------------
# rxe_engine.toml
# Match engine sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/rxe_engine.limits.toml"
design  = "designs/rxe_engine.json"

# The routed engine (81,000 cells) simulates about seven times slower than
# its synthesized netlist, and the bench's latency run then needs close to
# the default 20 minutes a run
patience = 2

[vars]
period_ps = "1220"                  # -D period_ps=1180 for the 847 MHz ECO
workload  = "test=workload"         # its run at 1.18 ns: "test=workload +period_ns=1.18"

# The routed layout of the engine flow
[files]
synth = "build/rxe_engine/synth/rxe_engine.v"
def   = "build/rxe_engine/final/rxe_engine.def"
gds   = "build/rxe_engine/final/rxe_engine.gds"

# The workload run of the bench gives the activity for power
[power]
workload = "$workload"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxe_engine.sdc"]
vars = { PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/rxe_engine.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# West edge: 45% outside the cluster pins, plus 45 ps of port buffer and
# wire in the top (48.7% of 1220 ps, 48.8% of 1180 ps, 45.5% in shift)
[[timing.port]]
name       = "payload_*"
modes      = ["func"]
input_pct  = [0, 48.6]
output_pct = [0, 48.6]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 2.5

[[timing.port]]
name       = "payload_*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 2.5

# East edge: a flip-flop and a short wire in the top, half the period each
[[timing.port]]
name       = "table_*"
input_pct  = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "verdict_*"
output_pct = [0, 50]
load_ff    = 2.5

[[timing.port]]
name       = "hit_*"
output_pct = [0, 50]
load_ff    = 2.5

[[timing.port]]
name       = "alert_*"
output_pct = [0, 50]
load_ff    = 2.5

# Reset from the top's synchronizer, registered once at the port
[[timing.port]]
name       = "rst_core_n"
input_pct  = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"

# Scan chains to and from the neighbouring engines
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 40]
load_ff    = 2.5

[[timing.port]]
name       = "clk_core"
driver     = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode stays on the engine port list for the layout flow, and the clock gates take scan_en as their test enable"
