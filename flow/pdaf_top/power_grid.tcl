# Konstanz-PDAF power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps over the top's own rows, M7 straps that also
# cross the tiles' M6 pins, and the M8 and M9 mesh that the bumps feed.
# The top's share of the drop is 2.5%, from bumps 50 um apart, and M9 is
# thin, so M8 and M9 carry straps of the widest legal 2 um every 10.8 um
# (40 rows), which puts one or two straps of each net under every pad.
set strap_pitch [expr {40 * $row_height}]

# Centre a pair of M5 and of M7 straps in every channel between tile
# columns, and space the upright straps an eighth of the column pitch
# elsewhere. Cells placed in a channel draw from its own pair, at most
# 4.3 um of rail away. At 10.8 um, straps fell where the tile columns
# left them, and repair buffers in a channel far from its strap dropped
# 3.5% of VDD.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lower_row {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [$inst getOrient] eq "R0"} {
    lappend lower_row [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set lower_row [lsort -real -index 0 $lower_row]
if {[llength $lower_row] != 4} {
  error "power grid: [llength $lower_row] tiles in the lower row, not 4"
}
set column_pitch [expr {[lindex $lower_row 1 0] - [lindex $lower_row 0 0]}]
set channel_centre [expr {([lindex $lower_row 0 1] + [lindex $lower_row 1 0]) / 2}]
set upright_pitch [expr {round($column_pitch / 8 * $dbu) / double($dbu)}]
# Return the offset from the core's edge that centres a strap pair of the
# given width and spacing on the first channel
proc channel_offset {width spacing} {
  global channel_centre core_margin upright_pitch
  set first [expr {$channel_centre - ($width + $spacing) / 2 - $core_margin}]
  expr {$first - floor($first / $upright_pitch) * $upright_pitch}
}
puts [format "power grid: upright straps every %.3f um, a pair centred at x %.3f um in each channel" $upright_pitch $channel_centre]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $upright_pitch -offset [channel_offset 0.12 0.072]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch $upright_pitch -offset [channel_offset 0.544 0.128]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$strap_pitch / 2 - $mesh_width}] -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$strap_pitch / 2 - $mesh_width}] -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays within the kit's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps above them
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: straps of their own on M5 and M6 every 2.16 um, which meet all
# of their M4 supply rails and the M7 straps above. With the core's M5
# straps alone, 10.8 um apart, one strap fed a state SRAM, whose 2 mW then
# dropped 34 mV.
define_pdn_grid -name srams -macro -cells [list $bank_master $state_master] -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset $sram_strap_pitch
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_strap_pitch -offset $sram_strap_pitch
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen
