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

# M8 and M9 carry power alone, so their straps take the 2 um width
# limit of the rule deck with 1 um or more between nets. The M9 pitch
# of 7.2 um keeps a strap of each net under every bump point of the
# sign-off configuration.
add_pdn_stripe -grid cluster -layer M8 -width 2.000 -spacing 1.040 -pitch 6.080  -offset 4.000
add_pdn_stripe -grid cluster -layer M9 -width 2.000 -spacing 1.600 -pitch 7.200  -offset 4.000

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

# Over each engine its own M7 straps replace those of the cluster grid
# and drop onto the engine's M6 supply straps. Their pitch is half that
# of the strip, because the drop analysis draws each engine's current
# at the middle of its M6 straps, and a lone M7 strap there carried most
# of it. The offset keeps a strap of each net on the cluster grid's
# straps, so both grids meet at the engine edges.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells rxe_engine \
  -halo {0 0 0 0}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.448 -pitch 5.376  -offset 3.884
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid engine -layers {M7 M8}

# ----------------------------------------------------------------------
# Strip memories
# ----------------------------------------------------------------------

define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1 1 1 1}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
