# ======================================================================
# power.tcl
# Engine supply grid, M1 rails to M6 pins
# ======================================================================

source $::env(FLOW_COMMON_DIR)/kit.tcl
source $::env(FLOW_COMMON_DIR)/checks.tcl

open_stage

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# Nothing above M6: the cluster reaches the M6 straps, which are the
# engine's supply pins, from its own M7.
define_pdn_grid -name engine -voltage_domains CORE -pins M6

# Strap centres sit on routing tracks. The M5 offset also keeps every strap
# at least 0.4 um clear of the macros' pin edges, so that no strap lands
# half on a memory supply bar and loses its via.
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.296
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.564

add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# Memory supplies are M4 bars across each macro. The M5 straps pass over
# the macros and drop vias onto them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}

add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file $out_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out_dir/grid_VSS.rpt
check_supply_pins $out_dir/supply_pins.rpt

save_stage
