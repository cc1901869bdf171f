# Konstanz-PDAF placement regions

# Fence the instances whose names match the patterns into a box, given in
# microns from the die's origin; other cells may share the box
proc add_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "regions: no instance matches $patterns"
  }
  puts [format "regions: %s, %d cells in %.1f %.1f %.1f %.1f" $name $members {*}$box]
}

# Feeders' registers and the collector's capture registers in the spine,
# where they meet the tiles' pins
set spine_low [expr {$core_margin + $tile_height}]
add_region spine [list [expr {$core_margin + $tile_row_x}] $spine_low [expr {$core_margin + $core_width}] [expr {$spine_low + $spine_height}]] \
  $spine_patterns

# Input stage at the inner corner of the L, beside the pixel pins
set upper_row_top [expr {$core_margin + 2 * $tile_height + $spine_height + $tile_halo}]
add_region input_stage [list [expr {$die_notch_x - $input_stage_reach}] [expr {max($upper_row_top, $die_notch_y - $input_stage_reach / 2)}] \
  [expr {$die_notch_x - $sram_halo}] [expr {$die_notch_y + $input_stage_reach / 2}]] $input_stage_patterns
