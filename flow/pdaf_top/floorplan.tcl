# Konstanz-PDAF top-level floorplan

source flow/common/open.tcl
source flow/common/procs.tcl
source flow/pdaf_top/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Find the macros by master name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set tiles [instances_of $tile_master]
set banks [instances_of $bank_master]
set states [instances_of $state_master]
if {[llength $tiles] != 8 || [llength $banks] != 16 || [llength $states] != 2} {
  error "top floorplan: found [llength $tiles] tiles, [llength $banks] bank and [llength $states] state SRAMs, not 8, 16 and 2"
}

set tile_master_ref [$db findMaster $tile_master]
set tile_width [expr {double([$tile_master_ref getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master_ref getHeight]) / $dbu}]
set bank_master_ref [$db findMaster $bank_master]
set bank_width [expr {double([$bank_master_ref getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master_ref getHeight]) / $dbu}]
set state_master_ref [$db findMaster $state_master]
set state_width [expr {double([$state_master_ref getWidth]) / $dbu}]

# The tile rows and the spine must fit the south arm, both bank rows with
# their channels and the state SRAMs the west arm
set tile_row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set bank_row_width [expr {8 * $bank_width + 5 * $sram_pin_channel}]
set min_width [expr {max($tile_row_width, ($bank_row_width + 2 * $sram_pin_channel + 2 * $state_width) / (1.0 - $notch_width_share))}]
set min_height [expr {max((2 * $tile_height + $spine_height + $input_stage_height) / (1.0 - $notch_height_share), \
                         (2 * $bank_height + $bank_band + $sram_halo) / $notch_height_share)}]

# Lay out the L frozen at RTL freeze, inset by the margin
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {$core_width < $min_width || $core_height < $min_height} {
  error [format "top floorplan: FAIL, the frozen core of %.2f x %.2f um is under the %.2f x %.2f um that the macro rows need" \
    $core_width $core_height $min_width $min_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_height 0 $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_margin [expr {$die_width - $core_margin}] [expr {$die_notch_y - $core_margin}] \
    [expr {$die_notch_x - $core_margin}] [expr {$die_notch_y - $core_margin}] [expr {$die_notch_x - $core_margin}] [expr {$die_height - $core_margin}] $core_margin [expr {$die_height - $core_margin}]]
set core_l_area [expr {$core_width * $core_height - ($die_width - $die_notch_x) * ($die_height - $die_notch_y)}]
puts [format "top floorplan: die %.2f x %.2f um, notch from x %.2f y %.2f, L core %.0f um2" \
  $die_width $die_height $die_notch_x $die_notch_y $core_l_area]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Block every routing layer over the notch. The blockage stands 0.2 um
# off the notch edges, so that the pixel pins on them keep their spacing.
set notch_inset 0.2
set notch_box [list [expr {round(($die_notch_x + $notch_inset) * $dbu)}] [expr {round(($die_notch_y + $notch_inset) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

source flow/pdaf_top/macros.tcl

# Cut rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo
# Fail when cells, taps and macros no longer fit the L at the top of the
# utilization check's band
set filled [expr {100.0 * ([cell_area_with_scan] + [macro_area]) / $core_l_area}]
puts [format "top floorplan: utilization over the L %.3f%%" $filled]
if {$filled > 100.0 * ($utilization + $utilization_band)} {
  error [format "top floorplan: FAIL, cells, taps and macros fill %.2f%% of the frozen L, over %.1f%%" $filled [expr {100.0 * ($utilization + $utilization_band)}]]
}

source flow/pdaf_top/pins.tcl
source flow/common/scan_swap.tcl

# Fence after the scan swap, which makes every flop anew, outside any group
source flow/pdaf_top/regions.tcl
source flow/pdaf_top/power_grid.tcl

save_stage $output
