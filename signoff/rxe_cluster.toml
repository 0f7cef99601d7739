# ----------------------------------------------------------------------
# rxe_cluster.toml
# Cluster top sign-off configuration
# ----------------------------------------------------------------------

# The supply bumps come from a file of their own for each map, generated
# by scripts/bump_sources.py: the derived 55 um lattice, the same at other
# registrations, and the plan's 100 um and 150 um maps (-D bump_map=100).
# The engines' power comes from their own run unless engine_power names
# a file that states it, as make ir-sum writes for the 847 MHz period.
include = ["signoff/rxe_cluster.limits.toml", "signoff/bumps/rxe_cluster_$bump_map.toml", "$engine_power"]
design  = "design.json"

[vars]
period_ps    = "1220"               # -D period_ps=1180 for the 847 MHz ECO
workload     = "test=workload"      # its run at 1.18 ns: "test=workload +period_ns=1.18"
bump_map     = "55"
engine_power = "signoff/power/engine_own_run.toml"

# The routed layout of the cluster flow
[files]
synth = "build/rxe_cluster/synth/rxe_cluster.v"
def   = "build/rxe_cluster/final/rxe_cluster.def"
gds   = "build/rxe_cluster/final/rxe_cluster.gds"

# The workload run of the bench gives the activity for power
[power]
workload = "$workload"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxe_cluster.sdc"]
vars = { PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/rxe_cluster.sdc"]

# ----------------------------------------------------------------------
# Ports outside the locked budgets
# ----------------------------------------------------------------------

# Functional ports keep their budgets while the chains shift
[[timing.port]]
name       = "ingress*"
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "verdict*"
modes      = ["shift"]
output_pct = [0, 50]
load_ff    = 15

[[timing.port]]
name       = "reg_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Scan ports keep their shift budgets in func
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 40]
load_ff    = 10

# Clock and reset pins, driven alike
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The engine's own 820 MHz run, not the newest engine run (its ECO)
[[macro]]
name   = "rxe_engine"
lef    = "build/rxe_engine/views/rxe_engine.lef"
gds    = "build/rxe_engine/final/rxe_engine.gds"
report = "build/signoff/rxe_engine/report.json"
lib    = { slow = "build/rxe_engine/views/rxe_engine_ss.lib", typical = "build/rxe_engine/views/rxe_engine_tt.lib", fast = "build/rxe_engine/views/rxe_engine_ff.lib" }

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
# Register port crossings
# ----------------------------------------------------------------------

# Test mode comes first in shift, where the synchronizers are bypassed
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives reset straight to the logic and holds it while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through two-stage synchronizers in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request*", "u_register_bank.acknowledge*", "core_reset_n*", "u_reg_reset_sync.stage2*"]
reason = "request and acknowledge levels of the four-phase handshake, and each domain's reset into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.command_*", "u_register_bank.read_data*"]
reason = "access fields held from request to acknowledge and read data held from the acknowledge, each taken on its synchronized level"
