# ======================================================================
# rxe_engine.sdc
# Match engine constraints, func and shift modes
# ======================================================================

# Settings come from a Tcl variable, else the environment, else the default.
proc sdc_setting {name fallback} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $fallback
}

set mode [sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "rxe_engine.sdc: SIGNOFF_MODE is '$mode', not func or shift"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# PERIOD_PS = 1180 gives the 847 MHz timing ECO.
if {$mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period [expr {double([sdc_setting PERIOD_PS 1220])}]
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they get 10% each way.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$memory]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

set test_level [expr {$mode eq "shift" ? 1 : 0}]

# Scan enable is 0 in functional use and 1 while the chains shift.
set_case_analysis $test_level [get_ports scan_en]
# Test mode follows scan enable in both modes.
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set payload_in   [get_ports {payload_valid payload_start payload_end payload_bytes* payload_flow* payload_data*}]
set payload_out  [get_ports payload_ready]
set table_in     [get_ports table_*]
set east_out     [get_ports {verdict_* hit_* alert_*}]
set scan_in      [get_ports scan_in*]
set scan_out     [get_ports scan_out*]

# The top's timing views are written with PORT_DRIVERS = 0, because an
# abstract counts the driving cell into every arc.
if {[sdc_setting PORT_DRIVERS 1]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $payload_in
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $table_in
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core rst_core_n scan_en test_mode}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_in
}

# A top port buffer or flip-flop (0.5 fF) behind about 10 um of wire
set_load 2.5 $payload_out
set_load 2.5 $east_out
set_load 2.5 $scan_out

# ----------------------------------------------------------------------
# West edge, payload on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# The cluster pins leave 45% of the period outside. Between pin and
# engine port sit a port buffer (BUFx4 at SS driving 2.2 fF, 35 ps rising
# and 42 ps falling, 44 ps with the 5% derate) and about 10 um of wire
# (0.32 kohm and 1.7 fF, under 1 ps), so the engine port sees 45% of the
# period plus 45 ps: 594 ps at 1220 ps and 576 ps at 1180 ps.
set west_delay [expr {0.45 * $core_period + 45}]

set_input_delay  {*}$core_outside -max $west_delay $payload_in
set_input_delay  {*}$core_outside -min 0           $payload_in
set_output_delay {*}$core_outside -max $west_delay $payload_out
set_output_delay {*}$core_outside -min 0           $payload_out

# ----------------------------------------------------------------------
# East edge, verdicts, hits, alerts and table writes on clk_core
# ----------------------------------------------------------------------

# The top side of each east port is a flip-flop and a short wire.
set east_delay [expr {0.5 * $core_period}]

set_input_delay  {*}$core_outside -max $east_delay $table_in
set_input_delay  {*}$core_outside -min 0           $table_in
set_output_delay {*}$core_outside -max $east_delay $east_out
set_output_delay {*}$core_outside -min 0           $east_out

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_core_n leaves the cluster's synchronizer and reaches all four
# engines, while inside it meets one flip-flop at the port, so the top
# gets 60% of the period.
set reset_delay [expr {0.6 * $core_period}]

set_input_delay {*}$core_outside -max $reset_delay [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0            [get_ports rst_core_n]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains pass between neighbouring engines, 40% of the period each side.
set scan_delay [expr {0.4 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_delay $scan_in
set_input_delay  {*}$core_outside -min 0           $scan_in
set_output_delay {*}$core_outside -max $scan_delay $scan_out
set_output_delay {*}$core_outside -min 0           $scan_out
