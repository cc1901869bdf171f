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

# Feeders' registers, the collector's spine registers and the reset
# trees' leaves of each tile in the spine across from its pins: one box a
# tile column, which serves the lower tile and the upper tile above it,
# reaching halfway into the channels on both sides
set spine_low [expr {$core_margin + $tile_height}]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spine_columns [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master
      && [regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    dict lappend spine_columns [[$inst getBBox] xMin] $index
  }
}
if {[dict size $spine_columns] != 4} {
  error "regions: tiles stand in [dict size $spine_columns] columns, not 4"
}
dict for {left indices} $spine_columns {
  set left [expr {double($left) / $dbu}]
  set box [list [expr {max($core_margin + $tile_row_x, $left - $tile_channel / 2)}] $spine_low \
    [expr {min($core_margin + $core_width, $left + $tile_width + $tile_channel / 2)}] [expr {$spine_low + $spine_height}]]
  set patterns {}
  foreach index $indices {
    foreach pattern $spine_patterns {
      lappend patterns [format $pattern $index]
    }
    if {$index == $spine_centre_tile} {
      lappend patterns {*}$spine_centre_patterns
    }
  }
  add_region spine_[join [lsort -integer $indices] _] $box $patterns
}

# Input stage at the inner corner of the L, beside the pixel pins
set upper_row_top [expr {$core_margin + 2 * $tile_height + $spine_height + $tile_halo}]
add_region input_stage [list [expr {$die_notch_x - $input_stage_reach}] [expr {max($upper_row_top, $die_notch_y - $input_stage_reach / 2)}] \
  [expr {$die_notch_x - $sram_halo}] [expr {$die_notch_y + $input_stage_reach / 2}]] $input_stage_patterns
