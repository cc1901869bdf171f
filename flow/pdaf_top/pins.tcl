# Konstanz-PDAF pin placement

# Return the coordinate of the nearest routing track of a layer
proc on_track {value layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  expr {($origin + round(($value * $dbu - $origin) / double($step)) * $step) / double($dbu)}
}

# Pixel stream on the notch edges, from the inner corner outwards: the
# handshake first, then the data bits in order, the first half north along
# the notch's west edge and the rest east along its south edge
set pixel_ports [concat {s_axis_pix_tready s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser} \
  [lsort -dictionary [lmap port [get_ports s_axis_pix_tdata*] {get_name $port}]]]
set half [expr {([llength $pixel_ports] + 1) / 2}]

# Pins are drawn as place_pins draws them, one track wide and as long as
# the layer's least area needs. The router counts the notch as a wide
# obstruction, so the pins on its edges stand back by more than the 72 nm
# spacing to wide metal, or every one of them is a marker.
set pin_length 0.070
set pin_width 0.032
set notch_pin_inset 0.080
set index 0
foreach port $pixel_ports {
  set step [expr {$core_margin + ($index % $half + 1) * $pixel_pin_pitch}]
  if {$index < $half} {
    set y [on_track [expr {$die_notch_y + $step}] $pin_layer_horizontal y]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list [expr {$die_notch_x - $notch_pin_inset - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $pin_width]
  } else {
    set x [on_track [expr {$die_notch_x + $step}] $pin_layer_vertical x]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [expr {$die_notch_y - $notch_pin_inset - $pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
  }
  incr index
}

# Clocks on the west edge at the spine's height
set spine_middle [expr {$core_margin + $tile_height + $spine_height / 2}]
place_pin -pin_name clk_core -layer $pin_layer_horizontal \
  -location [list [expr {$pin_length / 2}] [on_track $spine_middle $pin_layer_horizontal y]] -pin_size [list $pin_length $pin_width]
place_pin -pin_name clk_ring -layer $pin_layer_horizontal \
  -location [list [expr {$pin_length / 2}] [on_track [expr {$spine_middle + $clock_pin_spacing}] $pin_layer_horizontal y]] \
  -pin_size [list $pin_length $pin_width]

# Estimate stream, ring, scan, test and reset pins on the west edge
# place_pins orders them by the netlist's connections, so the 1.2 GHz
# grade copies release 1.2's shapes from TOP_PIN_SHAPES to keep its pin map
set west_ports [get_ports {m_axis_est_* ring_* scan_* test_mode rst_core_n rst_ring_n}]
if {[info exists ::env(TOP_PIN_SHAPES)] && $::env(TOP_PIN_SHAPES) ne ""} {
  set block [ord::get_db_block]
  set copied 0
  set file [open $::env(TOP_PIN_SHAPES)]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line port layer x1 y1 x2 y2
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
      error "pins: $port of $::env(TOP_PIN_SHAPES) is no unplaced port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr copied
  }
  close $file
  if {$copied != [llength $west_ports]} {
    error "pins: $copied shapes copied from $::env(TOP_PIN_SHAPES) for [llength $west_ports] west ports"
  }
  puts "pins: $copied west pins copied from [file tail $::env(TOP_PIN_SHAPES)]"
} else {
  set_io_pin_constraint -region left:* -pin_names $west_ports
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 \
    -min_distance 4 -min_distance_in_tracks
}
