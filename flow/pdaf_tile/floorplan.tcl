# Correlator tile floorplan

source flow/common/open.tcl
source flow/common/procs.tcl
source flow/pdaf_tile/setup.tcl

# Lay out the outline frozen at RTL freeze and place the taps
set cell_area [cell_area_with_scan]
set core_right [expr {$core_margin + $core_sites * $site_width}]
set core_top [expr {$core_margin + $core_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Add the spare groups, one at the centre of each field of a grid
source flow/common/spares.tcl
spare_taken_spans
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    spare_add_group [expr {$row * $columns + $column}] \
      [expr {round(($core_margin + ($column + 0.5) * $core_width / $columns) * $dbu)}] \
      [expr {round(($core_margin + ($row + 0.5) * $core_height / $rows) * $dbu)}]
  }
}
spare_protect
spare_write_plan [file dirname $output]/spare_groups.txt $spare_distance

# Fail when the cells with scan, the spare cells and the taps no longer
# fit the outline at the top of the utilization check's band
set taps [tap_area]
set spares [spare_area]
set core_area [expr {$core_width * $core_height}]
set filled [expr {100.0 * ($cell_area + $spares + $taps) / $core_area}]
puts [format "floorplan: cells %.1f um2 with scan, spare cells %.1f um2, taps %.1f um2, core %.2f x %.2f um, %d rows, %.2f%% filled" \
  $cell_area $spares $taps $core_width $core_height $core_rows $filled]
if {$filled > 100.0 * ($utilization + $utilization_band)} {
  error [format "floorplan: FAIL, cells, spare cells and taps fill %.2f%% of the frozen core, over %.1f%%" $filled [expr {100.0 * ($utilization + $utilization_band)}]]
}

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
