# ======================================================================
# power.tcl
# Cluster supply mesh down to engines, memories and rails
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the
# drop analysis. These values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------

# Rails and the M5 and M6 straps feed the standard cells. The first M5
# and M7 pairs fall inside the west margin, so its rows reach the mesh.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 1.000
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.448 -pitch 10.752 -offset 2.000
add_pdn_stripe -grid cluster -layer M8 -width 1.600 -spacing 2.000 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid cluster -layer M9 -width 1.600 -spacing 2.000 -pitch 21.600 -offset 4.000

# Vias from M6 to M7 keep the 45 nm cut spacing of the rule deck, and
# those from M8 to M9 a pitch that the GDS writer accepts.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------

# The cluster's M7 straps cross each engine and drop onto its M6
# supply straps.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells rxe_engine \
  -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------
# Strip memories
# ----------------------------------------------------------------------

define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1 1 1 1}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
