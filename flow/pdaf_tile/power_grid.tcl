# Correlator tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, vertical M5 straps, horizontal M6 straps as the pins.
# The tile's share of the drop is 0.5%; a mesh at 20 rows (5.4 um) on M5
# and M6 leaves about 0.2% in a tile of this density. The top's M7 straps
# cross every M6 strap, so each of them is fed.
set mesh_pitch [expr {20 * $row_height}]
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $mesh_pitch -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 1.35
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
