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

# The engines' north and south pins are on M5 and cross the channels.
# The M5 strap pairs take the first offset on the M5 track pitch that
# keeps each pair 0.3 um clear of every such pin, because a pair over the
# scan pins left spacing markers that the router could not clear.
set block     [ord::get_db_block]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m5_pins   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rxe_engine"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set pin [$iterm getBBox]
          lappend m5_pins [list [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [$pin xMax]]]
        }
      }
    }
  }
}
if {[llength $m5_pins] == 0} {
  error "power: no engine pin on M5"
}

set pair_width 0.312
set clearance  0.3
set m5_offset  ""
for {set step 0} {$step < 112} {incr step} {
  set offset [expr {0.504 + $step * 0.048}]
  set clear 1
  foreach pin $m5_pins {
    lassign $pin pin_west pin_east
    set phase [expr {fmod($pin_west - $core_west - $offset + 5.4 * 100, 5.4)}]
    if {$phase < $pair_width + $clearance || $phase > 5.4 - ($pin_east - $pin_west) - $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set m5_offset $offset
    break
  }
}
if {$m5_offset eq ""} {
  error "power: no M5 strap offset clears the engine pins"
}
puts [format "power: M5 strap offset %.3f um, clear of %d engine pins" $m5_offset [llength $m5_pins]]

# Rails and the M5 and M6 straps feed the standard cells. The first M5
# and M7 pairs fall inside the west margin, so its rows reach the mesh.
# The drop analysis draws each engine's current at the middle of its M6
# pin straps, and most of the top's drop lay in the few microns of pin
# strap and the M6 to M7 vias between that point and the nearest M7
# strap. Over the engines' columns, where no signal of the top runs on
# M7, the M7 pairs are packed at the 0.544 um width limit of the rule
# deck with 0.128 um between nets, so that every point of a pin strap is
# within 0.672 um of an M7 strap of its net. Over the east strip, which
# routes signals on M7, the pairs stand twice as far apart.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset $m5_offset
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
set engine_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxe_engine"} {
    set engine_east [expr {max($engine_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set m7_offset    2.000
set dense_pairs  [expr {int(floor(($engine_east - $core_west - $m7_offset) / 1.344)) + 1}]
set strip_offset [expr {$m7_offset + $dense_pairs * 1.344}]
puts [format "power: %d dense M7 pairs to x %.3f um, strip pairs from x %.3f um" \
  $dense_pairs [expr {$core_west + $strip_offset}] [expr {$core_west + $strip_offset}]]
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.128 -pitch 1.344  -offset $m7_offset \
  -number_of_straps $dense_pairs
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.224 -pitch 2.688  -offset $strip_offset

# M8 and M9 carry power alone, so their straps take the 2 um width
# limit of the rule deck with about 1 um between nets, its spacing
# limit. A 16 um bump pad then covers at least two straps of its net.
add_pdn_stripe -grid cluster -layer M8 -width 2.000 -spacing 1.040 -pitch 6.080  -offset 4.000
add_pdn_stripe -grid cluster -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000  -offset 4.000

# Vias from M6 to M7 keep the 45 nm cut spacing of the rule deck in
# both directions, which fits six cuts across an M7 strap where the
# first grid had two. Those from M8 to M9 take a pitch that the GDS
# writer accepts.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------

# The cluster's M7 straps cross each engine and drop onto its M6 supply
# straps. An engine grid with M7
# straps of its own left duplicate M6 to M7 vias on the cluster's M6
# straps along the engine edges, which broke the V6 cut spacing.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells rxe_engine \
  -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.08}

# ----------------------------------------------------------------------
# Strip memories
# ----------------------------------------------------------------------

define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -halo {1 1 1 1}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
