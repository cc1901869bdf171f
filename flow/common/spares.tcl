# Spare cell groups

# One group, left to right in one row. Logic inputs go to the group's own
# tie cells and outputs stay open; the flops get D tied, the clock and scan
# enable of their level, and their scan input from the stitch.
set spare_cells {
  tiehi TIEHIx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  inv0 INVx1_ASAP7_75t_L
  inv1 INVx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
# Tie-high cell's loads; every other logic input and both flops' D go low
set spare_tied_high {nand2 oai22 xnor2 buf}

# Return the width of a group in database units
proc spare_group_width {} {
  set db [ord::get_db]
  set width 0
  foreach {role master} $::spare_cells {
    incr width [[$db findMaster $master] getWidth]
  }
  return $width
}

# Return the area of every spare cell in um2
proc spare_area {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Collect each row's taken spans, from every placed cell, macro and blockage
proc spare_taken_spans {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }

  # Sort the boxes into bins of row height, then each row takes its bins'
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bins [dict create]
  foreach box $boxes {
    for {set bin [expr {[$box yMin] / $height}]} {$bin * $height < [$box yMax]} {incr bin} {
      dict lappend bins $bin [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set ::spare_rows {}
  set ::spare_taken {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lassign [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] x1 y1 x2 y2
    set taken {}
    set bin [expr {$y1 / $height}]
    if {[dict exists $bins $bin]} {
      foreach box [dict get $bins $bin] {
        lassign $box left right bottom top
        if {$bottom < $y2 && $top > $y1 && $left < $x2 && $right > $x1} {
          lappend taken [list $left $right]
        }
      }
    }
    lappend ::spare_rows [list $row $x1 $y1 $x2 $y2 [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
    lappend ::spare_taken [lsort -integer -index 0 $taken]
  }
}

# Return the free spot {row index, x} whose group centre lies nearest to x y
proc spare_find_spot {x y width} {
  set best {}
  set best_cost Inf
  set index -1
  foreach entry $::spare_rows taken $::spare_taken {
    incr index
    lassign $entry row x1 y1 x2 y2 origin site_width
    set dy [expr {($y1 + $y2) / 2.0 - $y}]
    if {abs($dy) >= $best_cost} {
      continue
    }
    set start $x1
    foreach span [concat $taken [list [list $x2 $x2]]] {
      set end [lindex $span 0]
      if {$end - $start >= $width} {
        set left [expr {min(max($x - $width / 2.0, $start), $end - $width)}]
        set left [expr {$origin + int(ceil(($left - $origin) / double($site_width))) * $site_width}]
        if {$left + $width <= $end} {
          set cost [expr {hypot($left + $width / 2.0 - $x, $dy)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $left]
          }
        }
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
  }
  if {$best eq ""} {
    error "spares: no free row span of $width database units near $x $y"
  }
  return $best
}

# Place group index near x y and wire it
proc spare_add_group {index x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set width [spare_group_width]
  lassign [spare_find_spot $x $y $width] row_index left
  lassign [lindex $::spare_rows $row_index] row x1 y1 x2 y2
  set orient [$row getOrient]
  set group [format spare_g%03d $index]

  # Make the tie nets and the cells, abutted
  set high [odb::dbNet_create $block ${group}_hi]
  set low [odb::dbNet_create $block ${group}_lo]
  set clock_net [[$block findBTerm clk_core] getNet]
  set scan_enable [$block findNet scan_en]
  set place $left
  foreach {role master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${group}_$role]
    $inst setOrient $orient
    $inst setLocation $place $y1
    $inst setPlacementStatus FIRM
    incr place [$master getWidth]
    switch -glob $role {
      tiehi { [$inst findITerm H] connect $high }
      tielo { [$inst findITerm L] connect $low }
      flop* {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $low
      }
      default {
        set tie [expr {$role in $::spare_tied_high ? $high : $low}]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie
          }
        }
      }
    }
  }

  # Mark the group's span taken
  lset ::spare_taken $row_index [lsort -integer -index 0 [concat [lindex $::spare_taken $row_index] [list [list $left $place]]]]

  set dbu [[$db getTech] getDbUnitsPerMicron]
  lappend ::spare_groups [list $group [expr {($left + $place) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
}

# Keep the groups' logic and ties from repair and resizing
# The flops stay free, since the tree builder stops at a flop that is not
# to be touched; they keep their places as fixed cells.
proc spare_protect {} {
  set cells {}
  set nets {}
  foreach group $::spare_groups {
    set name [lindex $group 0]
    foreach {role master} $::spare_cells {
      if {![string match flop* $role]} {
        lappend cells ${name}_$role
      }
    }
    lappend nets ${name}_hi ${name}_lo
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  global_connect
}

# Write the plan of groups that the spare cell check holds layouts to
proc spare_write_plan {path radius} {
  set channel [open $path w]
  puts $channel "# spare groups [llength $::spare_groups], distance [format %.1f $radius] um"
  foreach group $::spare_groups {
    puts $channel [format "%s %.3f %.3f" {*}$group]
  }
  close $channel
  puts [format "spares: %d groups, %.1f um2, plan %s" [llength $::spare_groups] [spare_area] [file tail $path]]
}

set spare_groups {}
