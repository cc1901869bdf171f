# Floorplan check: the placed design and the flow's settings against the plan

source scripts/load_def.tcl
source scripts/core_area.tcl

set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl
set faults 0

# Report one item
proc verdict {ok text} {
  global faults
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr faults
  }
}

# Return a database box in um as {x1 y1 x2 y2}
proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

# Return the routing level of a layer name
proc level_of {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Return the pin boxes of a port as {layer x1 y1 x2 y2}
proc pin_shapes {bterm} {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  return $shapes
}

# Return the next chain element behind a net, through buffers and
# inverters that repair added: {SI flop}, {D latch}, {port name} or {}.
# A flop of the chain may also drive functional ports, so a port counts
# only once the whole tree holds no scan pin, and the chain's own scan
# output comes before any other port.
proc chain_next {net out_port} {
  set queue [list $net]
  set ports {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list SI $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list D $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {$out_port in $ports} {
    return [list port $out_port]
  } elseif {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# Follow a chain from a net to the port where it ends, its scan output
# OUT_PORT when intact: {flops latches port}
proc trace_chain {net out_port on_chain_name} {
  upvar $on_chain_name on_chain
  set length 0
  set latches 0
  while {$length < 100000} {
    lassign [chain_next $net $out_port] kind element
    if {$kind eq "SI"} {
      dict incr on_chain [$element getName]
      incr length
      set net [[$element findITerm QN] getNet]
    } elseif {$kind eq "D"} {
      incr latches
      set net [[$element findITerm Q] getNet]
    } else {
      return [list $length $latches $element]
    }
  }
  return [list $length $latches ""]
}

set die [microns [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set margin [core_margin]
set plan_top_layer [dict get {pdaf_tile M5 pdaf_top M7} $level]
set plan_utilization [dict get {pdaf_tile 58.0 pdaf_top 52.0} $level]
puts "check floorplan: $level, [file tail $::env(CHECK_DEF)]"

# Settings of the flow
puts "settings"
verdict [expr {abs(100.0 * $utilization - $plan_utilization) < 0.01}] [format "flow utilization %.1f%%, plan %.1f%%" [expr {100.0 * $utilization}] $plan_utilization]
set setting_top_layer [lindex [split $signal_layers -] 1]
verdict [expr {[level_of $setting_top_layer] <= [level_of $plan_top_layer]}] "signal layers $signal_layers, up to $plan_top_layer"
set limits [read [open signoff/$level.limits.toml]]
verdict [regexp "top_layer = \"$plan_top_layer\"" $limits] "limits file routes up to $plan_top_layer"

# Utilization: the plan's figure at the floorplan, at most 12 points more
# once repair has added its buffers
puts "utilization"
set filled 0.0
foreach inst [$block getInsts] {
  set filled [expr {$filled + [master_area [$inst getMaster]]}]
}
set measured [expr {100.0 * $filled / [core_area]}]
verdict [expr {$measured >= $plan_utilization - 1.0 && $measured <= $plan_utilization + 12.0}] \
  [format "%.1f%% over the core, notch left out (plan %.0f%%, %.0f%% to %.0f%%)" $measured $plan_utilization \
    [expr {$plan_utilization - 1}] [expr {$plan_utilization + 12}]]

# Pins: signal layers and supply layers
puts "pins"
set signal_pins {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  foreach shape [pin_shapes $bterm] {
    set layer [lindex $shape 0]
    if {$kind in {POWER GROUND}} {
      if {$level eq "pdaf_tile" && $layer ne $supply_pin_layer} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    } else {
      lappend signal_pins [list [$bterm getName] {*}$shape]
      if {[level_of $layer] > [level_of $plan_top_layer]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $signal_pins] > 0}] "[llength $signal_pins] signal pin shapes"
verdict [expr {![llength $high_pins]}] "signal pins up to $plan_top_layer[expr {$level eq {pdaf_tile} ? {, supply pins on M6} : {}}] [lrange $high_pins 0 4]"

if {$level eq "pdaf_tile"} {

  # Outline near square, pins on the spine edge
  set aspect [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}]
  verdict [expr {$aspect > 0.9 && $aspect < 1.1}] [format "outline %.2f x %.2f um, aspect %.2f" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]
  set off_edge {}
  foreach pin $signal_pins {
    lassign $pin name layer x1 y1 x2 y2
    if {abs($y2 - $die_y2) > 0.001} {
      lappend off_edge $name
    }
  }
  verdict [expr {![llength $off_edge]}] "every signal pin on the north (spine) edge [lrange $off_edge 0 4]"

  # Scan chains: from each scan input through a lockup latch, the scan
  # flops and a second latch to its scan output
  puts "scan chains"
  set on_chain [dict create]

  foreach {in_port out_port} {scan_core_in[0] scan_core_out[0] scan_core_in[1] scan_core_out[1] scan_ring_in scan_ring_out} {
    lassign [trace_chain [[$block findBTerm $in_port] getNet] $out_port on_chain] length latches ended
    verdict [expr {$ended eq $out_port && $latches == 2 && $length > 0}] \
      "$in_port to $out_port: $length flops, $latches lockup latches, ends at [expr {$ended eq {} ? {nothing} : $ended}]"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set twice [llength [lmap {name count} $on_chain {expr {$count > 1 ? $name : [continue]}}]]
  verdict [expr {[dict size $on_chain] == $scan_flops && $twice == 0}] \
    "[dict size $on_chain] of $scan_flops scan flops on a chain, $twice on two"

} else {

  # The L: six corners and the notch's shares of the bounding box
  puts "outline"
  set corners [die_corners]
  verdict [expr {[llength $corners] == 6}] "die has [llength $corners] corners"
  set notch_x [tcl::mathfunc::max {*}[lmap corner $corners {expr {[lindex $corner 0] < $die_x2 && [lindex $corner 0] > $die_x1 ? [lindex $corner 0] : [continue]}}]]
  set notch_y [tcl::mathfunc::max {*}[lmap corner $corners {expr {[lindex $corner 1] < $die_y2 && [lindex $corner 1] > $die_y1 ? [lindex $corner 1] : [continue]}}]]
  set width_share [expr {($die_x2 - $notch_x) / ($die_x2 - $die_x1)}]
  set height_share [expr {($die_y2 - $notch_y) / ($die_y2 - $die_y1)}]
  verdict [expr {abs($width_share - 0.35) < 0.005 && abs($height_share - 0.40) < 0.005}] \
    [format "notch at the northeast from x %.2f y %.2f, %.3f of the width and %.3f of the height" \
      $notch_x $notch_y $width_share $height_share]
  verdict [expr {$notch_width_share == 0.35 && $notch_height_share == 0.40}] "flow notch shares $notch_width_share and $notch_height_share"

  # Notch blocked on every routing layer, and no cell in it
  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [microns [$obstruction getBBox]] x1 y1 x2 y2
    if {$x1 <= $notch_x + 0.25 && $y1 <= $notch_y + 0.25 && $x2 >= $die_x2 && $y2 >= $die_y2} {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set blocked [lsort -unique $blocked]
  set routing_layers [lmap layer [[$db getTech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
  set open_layers [lmap layer $routing_layers {expr {$layer in $blocked ? [continue] : $layer}}]
  verdict [expr {![llength $open_layers]}] "notch blocked on [expr {[llength $routing_layers] - [llength $open_layers]}] of [llength $routing_layers] routing layers [lrange $open_layers 0 4]"
  set inside {}
  foreach inst [$block getInsts] {
    lassign [microns [$inst getBBox]] x1 y1 x2 y2
    if {$x2 > $notch_x && $y2 > $notch_y} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {![llength $inside]}] "no cell or macro in the notch [lrange $inside 0 4]"

  # Macros: found by master and path, fixed, in the planned rows and turns
  puts "macros"
  set tiles {}
  set banks {}
  set states {}
  set loose {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend loose [$inst getName]
    }
    set record [list [$inst getName] [$inst getOrient] {*}[microns [$inst getBBox]]]
    if {$master eq $tile_master} {
      lappend tiles $record
    } elseif {$master eq $bank_master} {
      lappend banks $record
    } elseif {$master eq $state_master} {
      lappend states $record
    }
  }
  verdict [expr {![llength $loose]}] "every macro fixed [lrange $loose 0 4]"
  verdict [expr {[llength $tiles] == 8 && [llength $banks] == 16 && [llength $states] == 2}] \
    "[llength $tiles] tiles, [llength $banks] bank SRAMs, [llength $states] state SRAMs"

  # Tiles: lower row R0, upper row MX, spine between, channels of 12 um at most
  set lower [lsort -real -index 2 [lsearch -all -inline -index 1 $tiles R0]]
  set upper [lsort -real -index 2 [lsearch -all -inline -index 1 $tiles MX]]
  verdict [expr {[llength $lower] == 4 && [llength $upper] == 4}] "four tiles R0 below and four MX above"
  if {[llength $lower] == 4 && [llength $upper] == 4} {
    set lower_top [tcl::mathfunc::max {*}[lmap tile $lower {lindex $tile 5}]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap tile $upper {lindex $tile 3}]]
    verdict [expr {$upper_bottom - $lower_top > 1.0}] [format "spine channel %.2f um between the rows" [expr {$upper_bottom - $lower_top}]]
    verdict [expr {$upper_bottom < $notch_y}] "both tile rows in the south arm"
    set middle_channel [list [lindex $upper 1 4] [lindex $upper 2 2]]
    set eastern_channel [list [lindex $upper 2 4] [lindex $upper 3 2]]
    verdict [expr {[lindex $middle_channel 1] <= $notch_x && [lindex $eastern_channel 1] >= $notch_x}] \
      [format "middle channel %.1f to %.1f um opens west of the notch at %.1f um, eastern channel %.1f to %.1f um under it" \
        {*}$middle_channel $notch_x {*}$eastern_channel]
    foreach row [list $lower $upper] {
      foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set channel [expr {[lindex $right 2] - [lindex $left 4]}]
        verdict [expr {$channel >= 0 && $channel <= 12.0}] [format "channel %.2f um between %s and %s" $channel [lindex $left 0] [lindex $right 0]]
      }
    }
  }

  # Fenced registers: each tile's feeder, spine registers and reset leaves
  # in the spine across from the tile's column, reaching halfway into the
  # channels beside it, and the input stage's registers within its reach
  # of the inner corner
  puts "fenced registers"
  if {[llength $lower] == 4 && [llength $upper] == 4} {
    set columns [dict create]
    foreach tile [concat $lower $upper] {
      if {[regexp $tile_index_pattern [string map {\\ {}} [lindex $tile 0]] -> index]} {
        dict set columns $index [list [expr {[lindex $tile 2] - $tile_channel / 2}] $lower_top [expr {[lindex $tile 4] + $tile_channel / 2}] $upper_bottom]
      }
    }
    set groups [dict create]
    dict for {index box} $columns {
      set patterns [lmap pattern $spine_patterns {format $pattern $index}]
      if {$index == $spine_centre_tile} {
        lappend patterns {*}$spine_centre_patterns
      }
      dict set groups "tile $index" [list $box $patterns]
    }
    set reach $input_stage_reach
    dict set groups "input stage" [list [list [expr {$notch_x - $reach}] [expr {$notch_y - $reach / 2}] $notch_x [expr {$notch_y + $reach / 2}]] $input_stage_patterns]
    set registers {}
    foreach inst [$block getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [list [string map {\\ {}} [$inst getName]] {*}[microns [$inst getBBox]]]
      }
    }
    dict for {group fence} $groups {
      lassign $fence box patterns
      lassign $box fx1 fy1 fx2 fy2
      set count 0
      set outside {}
      foreach register $registers {
        lassign $register name x1 y1 x2 y2
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            incr count
            if {$x1 < $fx1 - 0.01 || $y1 < $fy1 - 0.01 || $x2 > $fx2 + 0.01 || $y2 > $fy2 + 0.01} {
              lappend outside [format "%s at %.1f %.1f" $name $x1 $y1]
            }
            break
          }
        }
      }
      verdict [expr {$count > 0 && ![llength $outside]}] [format "%s: %d of %d registers in %.1f %.1f %.1f %.1f %s" \
        $group [expr {$count - [llength $outside]}] $count {*}$box [lrange $outside 0 2]]
    }
  }

  # Banks: bank 0 along the north edge, bank 1 below, alternate turns so
  # that each pin edge faces a channel of at least the planned width
  set top_edge [expr {$die_y2 - $margin}]
  set bank0 {}
  set bank1 {}
  foreach record $banks {
    if {[regexp $bank_index_pattern [string map {\\ {}} [lindex $record 0]] -> row bank]} {
      lappend bank$bank [list $row {*}$record]
    }
  }
  verdict [expr {[llength $bank0] == 8 && [llength $bank1] == 8}] "eight SRAMs in each bank by path"
  # Macros snap to the routing tracks, so bank 0 may stand up to one track
  # pitch (48 nm) off the core's edge
  set track_pitch 0.048
  verdict [expr {[llength $bank0] && abs([tcl::mathfunc::max {*}[lmap sram $bank0 {lindex $sram 6}]] - $top_edge) <= $track_pitch}] "bank 0 along the north edge"
  verdict [expr {[llength $bank1] && [tcl::mathfunc::max {*}[lmap sram $bank1 {lindex $sram 6}]] < [tcl::mathfunc::min {*}[lmap sram $bank0 {lindex $sram 4}]]}] "bank 1 below bank 0"
  set macro_boxes [lmap record [concat $tiles $banks $states] {lrange $record 2 5}]
  foreach sram [concat $bank0 $bank1] {
    lassign $sram row name orientation x1 y1 x2 y2
    set planned [expr {$row % 2 ? "MY" : "R0"}]
    set pin_x [expr {$orientation eq "R0" ? $x1 : $x2}]
    set room 1e9
    foreach box $macro_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$by1 < $y2 && $by2 > $y1 && ($bx1 != $x1 || $bx2 != $x2)} {
        if {$orientation eq "R0" && $bx2 <= $pin_x} {
          set room [expr {min($room, $pin_x - $bx2)}]
        } elseif {$orientation eq "MY" && $bx1 >= $pin_x} {
          set room [expr {min($room, $bx1 - $pin_x)}]
        }
      }
    }
    set room [expr {min($room, $orientation eq "R0" ? $pin_x - $die_x1 - $margin : $die_x2 - $pin_x)}]
    verdict [expr {$orientation eq $planned && $room >= $sram_pin_channel - 0.01}] \
      [format "%s %s, pin edge faces %.2f um of channel" $name $orientation $room]
  }
  set bank1_top [tcl::mathfunc::max {*}[lmap sram $bank1 {lindex $sram 6}]]
  foreach record $states {
    lassign $record name orientation x1 y1 x2 y2
    verdict [expr {$y1 >= $notch_y && $y2 <= $bank1_top && $x2 <= $notch_x}] "$name $orientation in the west arm beside bank 1"
  }

  # Keep-outs: a placement blockage in front of every macro's pin edge
  set keepouts [lmap blockage [$block getBlockages] {microns [$blockage getBBox]}]
  set bare {}
  foreach record [concat $tiles $banks $states] {
    lassign $record name orientation x1 y1 x2 y2
    set master [[[$block findInst $name] getMaster] getName]
    switch -- $orientation {
      R0 { set edge [expr {$master eq $tile_master ? "north" : "west"}] }
      MX { set edge south }
      MY { set edge east }
      default { set edge none }
    }
    set found 0
    foreach box $keepouts {
      lassign $box bx1 by1 bx2 by2
      switch -- $edge {
        north { set found [expr {$found || (abs($by1 - $y2) < 0.01 && $bx1 <= $x1 + 0.01 && $bx2 >= $x2 - 0.01)}] }
        south { set found [expr {$found || (abs($by2 - $y1) < 0.01 && $bx1 <= $x1 + 0.01 && $bx2 >= $x2 - 0.01)}] }
        west { set found [expr {$found || (abs($bx2 - $x1) < 0.01 && $by1 <= $y1 + 0.01 && $by2 >= $y2 - 0.01)}] }
        east { set found [expr {$found || (abs($bx1 - $x2) < 0.01 && $by1 <= $y1 + 0.01 && $by2 >= $y2 - 0.01)}] }
      }
    }
    if {!$found} {
      lappend bare "$name ($edge)"
    }
  }
  verdict [expr {![llength $bare]}] "keep-out in front of every macro's pin edge [lrange $bare 0 3]"

  # Pins: pixel stream on the notch edges, the rest on the west edge,
  # clocks at the spine's height
  puts "pin sides"
  set misplaced {}
  set tile_height [expr {[lindex [lindex $tiles 0] 5] - [lindex [lindex $tiles 0] 3]}]
  set spine_low [expr {$margin + $tile_height}]
  set spine_high [expr {$spine_low + $spine_height}]
  # Pixel pins stand 80 nm back from the notch, so that the router keeps
  # its spacing to the notch's blockage; allow 0.1 um
  set notch_setback 0.1
  foreach pin $signal_pins {
    lassign $pin name layer x1 y1 x2 y2
    if {[string match s_axis_pix_* $name]} {
      set ok [expr {(abs($x2 - $notch_x) <= $notch_setback && $y1 >= $notch_y) || (abs($y2 - $notch_y) <= $notch_setback && $x1 >= $notch_x)}]
    } elseif {$name in {clk_core clk_ring}} {
      set ok [expr {abs($x1 - $die_x1) < 0.001 && $y1 >= $spine_low && $y2 <= $spine_high}]
    } else {
      set ok [expr {abs($x1 - $die_x1) < 0.001}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  verdict [expr {![llength $misplaced]}] "pixel pins on the notch edges, clocks west at the spine, the rest west [lrange $misplaced 0 4]"

  # Scan chains: each tile's scan outputs through the top's own scan flops
  # and a lockup latch to the top's scan outputs
  puts "scan chains"
  set on_chain [dict create]
  set chain_faults {}
  set lengths {}
  foreach record $tiles {
    set inst [$block findInst [lindex $record 0]]
    if {![regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
      continue
    }
    set heads [list scan_core_out\[0\] scan_core_out\[[expr {2 * $index}]\] scan_core_out\[1\] scan_core_out\[[expr {2 * $index + 1}]\]]
    if {$index == 7} {
      lappend heads scan_ring_out scan_ring_out
    }
    foreach {pin out_port} $heads {
      set net [[$inst findITerm $pin] getNet]
      lassign [expr {$net eq "NULL" ? {0 0 {}} : [trace_chain $net $out_port on_chain]}] length latches ended
      lappend lengths $length
      if {$ended ne $out_port || $latches != 1 || $length == 0} {
        lappend chain_faults "[lindex $record 0]/$pin: $length flops, $latches latches, ends at $ended"
      }
    }
  }
  verdict [expr {[llength $lengths] == 17 && ![llength $chain_faults]}] \
    "[llength $lengths] chains from the tiles to the top's scan outputs, [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}] to [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] top flops [lrange $chain_faults 0 2]"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  verdict [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops top scan flops on a chain"

  # Supply mesh on M8 and M9
  puts "power grid"
  foreach net_name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict [expr {"M7" in $layers && "M8" in $layers && "M9" in $layers}] "$net_name straps on $layers"
  }
}

if {$faults} {
  puts "check floorplan: FAIL, $faults items"
  exit 1
}
puts "check floorplan: PASS"
