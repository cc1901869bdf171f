# Correlator tile floorplan

source flow/common/open.tcl
source flow/common/procs.tcl
source flow/pdaf_tile/setup.tcl

# Size a near-square core for the cells after the scan swap and the taps.
# The first pass only measures the taps that such a core takes.
set cell_area [cell_area_with_scan]
set tap_estimate 0.0
foreach pass {measure final} {
  set core_area [expr {($cell_area + $tap_estimate) / $utilization}]
  set rows [expr {2 * int(ceil(sqrt($core_area) / $row_height / 2))}]
  set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
  initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
  set tap_estimate [tap_area]
  if {$pass eq "measure"} {
    remove_taps
  }
}
puts [format "floorplan: cells %.1f um2 with scan, taps %.1f um2, core %.2f x %.2f um, %d rows" \
  $cell_area $tap_estimate [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put every signal pin on the spine edge
set signal_ports [get_ports *]
set_io_pin_constraint -region $pin_edge:* -pin_names $signal_ports
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

source flow/common/scan_swap.tcl
source flow/pdaf_tile/power_grid.tcl

save_stage $output
