# Konstanz-PDAF macro placement

# Place one macro at a core-relative place in microns, fixed
# The placer moves it by a few nanometres, so that its pins, mirrored or
# not, stand on the routing tracks, where the router can reach them.
proc place_fixed {inst x y orientation} {
  global core_margin
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $core_margin}] [expr {$y + $core_margin}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macros: %s %s at %.3f %.3f" [$inst getName] $orientation [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}

# Keep cells off the strip of a given depth in front of a macro's pin
# edge, as the macro was placed. The blockage is soft, so that the taps of
# the rows below it stay legal.
proc keep_out {inst edge depth} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x1 y1 x2 y2
  switch -- $edge {
    north { set region [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
    south { set region [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
    west { set region [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
    east { set region [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
  }
  create_blockage -soft -region $region
}

# Tiles by the index in their path. Tiles 0 to 3 stand west to east in the
# lower row (R0), tiles 4 to 7 east to west in the upper row (MX), so the
# ring runs along the spine and back and every spine edge faces the spine.
# The rows stand flush with the east edge, which puts the channel between
# the middle columns below the inner corner and the one between the eastern
# columns under the notch; the west strip takes the clock entry.
set tile_row_x [expr {$core_width - $tile_row_width}]
set spine_top [expr {$tile_height + $spine_height}]
foreach inst $tiles {
  if {![regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    error "macros: no tile index in [$inst getName]"
  }
  set column [expr {$index < 4 ? $index : 7 - $index}]
  set x [expr {$tile_row_x + $column * ($tile_width + $tile_channel)}]
  if {$index < 4} {
    place_fixed $inst $x 0 R0
    keep_out $inst north $tile_pin_keepout
  } else {
    place_fixed $inst $x $spine_top MX
    keep_out $inst south $tile_pin_keepout
  }
}

# Bank SRAMs. Row r of bank b sits in column r of bank b's row. Even
# columns are R0 with their pins west, odd columns MY with their pins east,
# so each pair stands back to back and every pin edge faces a channel that
# it shares with the next pair.
set bank0_y [expr {$core_height - $bank_height}]
set bank1_y [expr {$bank0_y - $bank_band - $bank_height}]
foreach inst $banks {
  if {![regexp $bank_index_pattern [string map {\\ {}} [$inst getName]] -> row bank]} {
    error "macros: no row and bank in [$inst getName]"
  }
  set pair [expr {$row / 2}]
  set x [expr {$sram_pin_channel + $pair * (2 * $bank_width + $sram_pin_channel) + ($row % 2) * $bank_width}]
  set y [expr {$bank == 0 ? $bank0_y : $bank1_y}]
  if {$row % 2} {
    place_fixed $inst $x $y MY
    keep_out $inst east $sram_pin_keepout
  } else {
    place_fixed $inst $x $y R0
    keep_out $inst west $sram_pin_keepout
  }
}

# State SRAMs, back to back east of bank 1, beside the vertical pass, which
# the placer draws to them. The western one faces the channel of bank 1's
# last SRAM, the eastern one the inner corner.
set bank_row_end [expr {$sram_pin_channel + 4 * (2 * $bank_width + $sram_pin_channel) - $sram_pin_channel}]
set state_x [expr {$bank_row_end + $sram_pin_channel}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $states] orientation {R0 MY} {
  set x [expr {$orientation eq "R0" ? $state_x : $state_x + $state_width}]
  place_fixed $inst $x $bank1_y $orientation
  keep_out $inst [expr {$orientation eq "R0" ? "west" : "east"}] $sram_pin_keepout
}
