# ======================================================================
# rxe_cluster.sdc
# Cluster top constraints, func and shift modes
# ======================================================================

# Settings come from a Tcl variable, else the environment, else the default.
proc sdc_setting {name fallback} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $fallback
}

set mode [sdc_setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "rxe_cluster.sdc: SIGNOFF_MODE is '$mode', not func or shift"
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
set reg_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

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
# Test mode bypasses the reset synchronizers, 0 in functional use.
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set ingress_in    [get_ports {ingress*_valid ingress*_start ingress*_end ingress*_bytes* ingress*_flow* ingress*_data*}]
set ingress_out   [get_ports ingress*_ready]
set verdict_out   [get_ports verdict*]
set reg_in        [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out       [get_ports {reg_ack reg_rdata*}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_reg_in   [get_ports {scan_in[8]}]
set scan_reg_out  [get_ports {scan_out[8]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ingress_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reg_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]

set_load 4  $ingress_out
set_load 15 $verdict_out
set_load 10 $reg_out
set_load 10 [get_ports scan_out*]

# ----------------------------------------------------------------------
# West edge, payload on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

set west_delay [expr {0.45 * $core_period}]

set_input_delay  {*}$core_outside -max $west_delay $ingress_in
set_input_delay  {*}$core_outside -min 0           $ingress_in
set_output_delay {*}$core_outside -max $west_delay $ingress_out
set_output_delay {*}$core_outside -min 0           $ingress_out

# ----------------------------------------------------------------------
# East edge, verdicts on clk_core
# ----------------------------------------------------------------------

set east_delay [expr {0.5 * $core_period}]

set_output_delay {*}$core_outside -max $east_delay $verdict_out
set_output_delay {*}$core_outside -min 0           $verdict_out

# ----------------------------------------------------------------------
# North edge, register port on clk_reg
# ----------------------------------------------------------------------

set reg_outside [at_mean_arrival clk_reg]
set reg_delay   [expr {0.4 * $reg_period}]

set_input_delay  {*}$reg_outside -max $reg_delay $reg_in
set_input_delay  {*}$reg_outside -min 0          $reg_in
set_output_delay {*}$reg_outside -max $reg_delay $reg_out
set_output_delay {*}$reg_outside -min 0          $reg_out

# ----------------------------------------------------------------------
# North edge, scan
# ----------------------------------------------------------------------

# Chains 0 to 7 run on clk_core and chain 8 on clk_reg, with 40% of the
# period outside in both modes.
set scan_core_delay [expr {0.4 * $core_period}]
set scan_reg_delay  [expr {0.4 * $reg_period}]

set_input_delay  {*}$core_outside -max $scan_core_delay $scan_core_in
set_input_delay  {*}$core_outside -min 0                $scan_core_in
set_output_delay {*}$core_outside -max $scan_core_delay $scan_core_out
set_output_delay {*}$core_outside -min 0                $scan_core_out
set_input_delay  {*}$reg_outside  -max $scan_reg_delay  $scan_reg_in
set_input_delay  {*}$reg_outside  -min 0                $scan_reg_in
set_output_delay {*}$reg_outside  -max $scan_reg_delay  $scan_reg_out
set_output_delay {*}$reg_outside  -min 0                $scan_reg_out

# ----------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------

# The clocks are asynchronous. The request and acknowledge levels cross
# through two-stage synchronizers, and the access fields and read data are
# held while the level that qualifies them crosses. Each direction is
# bounded to one core period, so that held data settles before the
# synchronized level can select it, and hold is not checked.
set crossing_bound $core_period

# Request level, access fields and the register reset into clk_core
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $crossing_bound
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge level, read data and the core reset into clk_reg
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $crossing_bound
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both reset pins are asynchronous. They clear their synchronizers at
# once, and the clear passes on to the logic behind them. In shift mode
# the bypass takes them straight to the logic as well.
set reset_bound $core_period

# Core reset pin, asserted asynchronously
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $reset_bound
# Release is synchronized, so no removal or hold check
set_false_path -hold -from [get_ports rst_core_n]

# Register reset pin, asserted asynchronously
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $reset_bound
# The register reset drops reg_ack and reg_rdata without waiting for a
# clk_reg edge. The host sees them low within one clk_reg period of the
# pin, its own 40% included.
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_out $reg_period
# Release is synchronized, so no removal or hold check
set_false_path -hold -from [get_ports rst_reg_n]

# In shift mode the bypass takes each reset pin straight to the logic of
# its domain. The tester holds the pins while the chains shift and changes
# them on a clock edge of their domain, so they get that clock with no
# outside delay, and the bypassed paths are timed against the bounds above
# rather than left unclocked.
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
    set_input_delay {*}$reg_outside  0 [get_ports rst_reg_n]
}
