# ----------------------------------------------------------------------
# rxe_cluster.toml
# Cluster top sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/rxe_cluster.limits.toml"
design  = "design.json"

[vars]
period_ps = "1220"                  # -D period_ps=1180 for the 847 MHz ECO

# The routed layout of the cluster flow
[files]
synth = "build/rxe_cluster/synth/rxe_cluster.v"
def   = "build/rxe_cluster/final/rxe_cluster.def"
gds   = "build/rxe_cluster/final/rxe_cluster.gds"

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

[[macro]]
name  = "rxe_engine"
lef   = "build/rxe_engine/views/rxe_engine.lef"
gds   = "build/rxe_engine/final/rxe_engine.gds"
lib   = { slow = "build/rxe_engine/views/rxe_engine_ss.lib", typical = "build/rxe_engine/views/rxe_engine_tt.lib", fast = "build/rxe_engine/views/rxe_engine_ff.lib" }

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

# ----------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------

# VDD and VSS bumps each on a 100 um grid, offset by half a pitch in both
# directions (71 um between neighbours), centred on the die: VDD columns
# at x = 15, 115 and 215 um, VSS at 65, 165 and 265 um. Each point sits on
# the M9 strap of its net nearest the bump centre, at most 9.3 um away.
# The engines are fed at their M6 pin straps through the cluster grid.
[power]
sources.VDD = [
    ["M9",   8.14,   3.0],
    ["M9",   8.14, 103.0],
    ["M9",   8.14, 203.0],
    ["M9",   8.14, 303.0],
    ["M9",   8.14, 403.0],
    ["M9", 116.14,   3.0],
    ["M9", 116.14, 103.0],
    ["M9", 116.14, 203.0],
    ["M9", 116.14, 303.0],
    ["M9", 116.14, 403.0],
    ["M9", 224.14,   3.0],
    ["M9", 224.14, 103.0],
    ["M9", 224.14, 203.0],
    ["M9", 224.14, 303.0],
    ["M9", 224.14, 403.0],
]
sources.VSS = [
    ["M9",  69.34,  53.0],
    ["M9",  69.34, 153.0],
    ["M9",  69.34, 253.0],
    ["M9",  69.34, 353.0],
    ["M9",  69.34, 453.0],
    ["M9", 155.74,  53.0],
    ["M9", 155.74, 153.0],
    ["M9", 155.74, 253.0],
    ["M9", 155.74, 353.0],
    ["M9", 155.74, 453.0],
    ["M9", 263.74,  53.0],
    ["M9", 263.74, 153.0],
    ["M9", 263.74, 253.0],
    ["M9", 263.74, 353.0],
    ["M9", 263.74, 453.0],
]
