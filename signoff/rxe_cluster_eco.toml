# ----------------------------------------------------------------------
# rxe_cluster_eco.toml
# Cluster top sign-off after the 847 MHz timing ECO
# ----------------------------------------------------------------------

# The engines' power at 1.18 ns comes from the ECO engine's own whole
# run, in the file that make signoff-cluster-eco writes from it.
include = ["signoff/rxe_cluster.limits.toml", "signoff/bumps/rxe_cluster_$bump_map.toml", "$engine_power"]
design  = "design.json"

# eco_round = "round1" and so on judges one round of the ECO, and build
# names the build folder.
[vars]
period_ps    = "1180"
bump_map     = "55"
build        = "build"
eco_round    = "final"
engine_power = "build/signoff/rxe_engine_eco_power.toml"

# The routed cluster after the ECO, from the synthesized netlist of the
# frozen revision
[files]
synth = "$build/rxe_cluster/synth/rxe_cluster.v"
def   = "$build/eco/rxe_cluster/$eco_round/rxe_cluster.def"
gds   = "$build/eco/rxe_cluster/$eco_round/rxe_cluster.gds"

# ----------------------------------------------------------------------
# Frozen revision
# ----------------------------------------------------------------------

# The cluster met 1.18 ns with no change, so its ECO layout is the frozen
# DEF byte for byte, and a DEF start is refused as the final layout itself.
# The start is therefore the frozen routed netlist, which judges the logical
# kinds. The physical kinds (pins, pin order, outline, placement) rest on
# make cluster-eco-frozen-check, which requires the two DEF files to be
# equal while this start is a netlist, and stops make signoff otherwise.
# The outline is also held by the locked die_area_um2 goal. A round that
# changes the cluster needs the DEF start and its keep list back:
# ["ports", "pins", "pin_order", "outline", "logic"].
[frozen]
start  = "$build/rxe_cluster/final/rxe_cluster.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the 847 MHz revision is a timing ECO on the routed 820 MHz cluster, and the cluster met it with no change: every cell, connection and clock tree cell of the frozen routed netlist is kept, and the function and the ports with it"

# The workload run at the revision's period gives the activity for power
[power]
workload = "test=workload +period_ns=1.18"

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

# The engine after its own ECO, by the views written from its database,
# and judged by its own whole run at 1.18 ns
[[macro]]
name   = "rxe_engine"
lef    = "$build/eco/rxe_engine/views/rxe_engine.lef"
gds    = "$build/eco/rxe_engine/final/rxe_engine.gds"
report = "$build/signoff/rxe_engine_eco/report.json"
lib    = { slow = "$build/eco/rxe_engine/views/rxe_engine_ss.lib", typical = "$build/eco/rxe_engine/views/rxe_engine_tt.lib", fast = "$build/eco/rxe_engine/views/rxe_engine_ff.lib" }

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
# Goals of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.18

# Cells added, removed and resized over all rounds, as a share of the
# frozen database's placed cells. A netlist start gives no cells_moved:
# moves are counted by each round's changes report and are 0 while the
# DEF equals the frozen one (make cluster-eco-frozen-check). With a DEF
# start, cells_moved joins the sum again.
[[goal]]
figure = "eco_changes_pct"
value  = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
