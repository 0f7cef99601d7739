# ----------------------------------------------------------------------
# rxe_engine_eco.toml
# Match engine sign-off after the 847 MHz timing ECO
# ----------------------------------------------------------------------

include = "signoff/rxe_engine.limits.toml"
design  = "designs/rxe_engine.json"

# The routed engine (81,000 cells) simulates about seven times slower than
# its synthesized netlist, and the bench's latency run then needs close to
# the default 20 minutes a run
patience = 2

# eco_round = "round1" and so on judges one round of the ECO.
[vars]
period_ps = "1180"
eco_round = "final"

# The routed engine after the ECO, from the synthesized netlist of the
# frozen revision
[files]
synth = "build/rxe_engine/synth/rxe_engine.v"
def   = "build/eco/rxe_engine/$eco_round/rxe_engine.def"
gds   = "build/eco/rxe_engine/$eco_round/rxe_engine.gds"

# ----------------------------------------------------------------------
# Frozen revision
# ----------------------------------------------------------------------

# The engine met 1.18 ns with no change, so its ECO layout is the frozen
# DEF byte for byte, and a DEF start is refused as the final layout itself.
# The start is therefore the frozen routed netlist, which judges the logical
# kinds. The physical kinds (pins, pin order, outline, placement) rest on
# make engine-eco-frozen-check, which requires the two DEF files to be equal
# while this start is a netlist, and stops make signoff otherwise. The
# outline is also held by the locked die_area_um2 goal. A round that changes
# the engine needs the DEF start and its keep list back.
[frozen]
start  = "build/rxe_engine/final/rxe_engine.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the 847 MHz revision is a timing ECO on the routed 820 MHz database, and the engine met it with no change: every cell, connection and clock tree cell of the frozen routed netlist is kept, and the function and the ports with it"

# The workload run at the revision's period gives the activity for power
[power]
workload = "test=workload +period_ns=1.18"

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
# wire in the top (48.8% of 1180 ps, 45.5% in shift)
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

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.18

# Cells added, removed and resized over all rounds, as a share of the
# frozen database's placed cells. A netlist start gives no cells_moved:
# moves are counted by each round's changes report and are 0 while the
# DEF equals the frozen one (make engine-eco-frozen-check).
[[goal]]
figure = "eco_changes_pct"
value  = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
