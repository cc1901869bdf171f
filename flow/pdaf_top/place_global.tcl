# Konstanz-PDAF global placement

source flow/common/open.tcl
source flow/common/procs.tcl
source flow/pdaf_top/setup.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Sample the free rows, where any cell of the top may come to lie
# Repair and the clock tree put buffers on long wires far from the
# logic that global placement spreads, so the groups cover every free
# row span rather than the cells of a trial placement.
set sample_x [expr {round($spare_sample_step * $dbu)}]
spare_taken_spans
set points {}
foreach entry $spare_rows taken $spare_taken {
  lassign $entry row x1 y1 x2 y2
  set y [expr {($y1 + $y2) / 2}]
  set start $x1
  foreach span [concat $taken [list [list $x2 $x2]]] {
    for {set x $start} {$x < [lindex $span 0]} {incr x $sample_x} {
      lappend points [list $x $y]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
}
puts "spares: [llength $points] points sampled on the free rows, every $spare_sample_step um along each"

# Seed a group in each field of a grid that holds free rows, at the
# sample nearest the field's centre
# The field's diagonal is twice the reach, so one group serves a full field.
set reach [expr {round($spare_reach * $dbu)}]
set pitch [expr {$reach * sqrt(2.0)}]
set fields [dict create]
foreach point $points {
  lassign $point x y
  dict lappend fields [list [expr {int(floor($x / $pitch))}] [expr {int(floor($y / $pitch))}]] $point
}
set index 0
foreach field [lsort -dictionary [dict keys $fields]] {
  lassign $field column row
  set centre_x [expr {($column + 0.5) * $pitch}]
  set centre_y [expr {($row + 0.5) * $pitch}]
  set nearest [lindex [lsort -real -index 0 [lmap point [dict get $fields $field] {
    list [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}] {*}$point
  }]] 0]
  spare_add_group $index [lindex $nearest 1] [lindex $nearest 2]
  incr index
}
set seeded $index

# Add a group at each sample still out of reach, until none is
proc spare_uncovered {points reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach group $::spare_groups {
      if {hypot([lindex $group 1] * $::dbu - $x, [lindex $group 2] * $::dbu - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}
# A point with no free row within reach is left to the spare cell check.
set width [spare_group_width]
set left [spare_uncovered $points $reach]
set beyond {}
while {[llength $left]} {
  lassign [lindex $left 0] x y
  lassign [spare_find_spot $x $y $width] row_index spot
  lassign [lindex $spare_rows $row_index] row x1 y1 x2 y2
  if {hypot($spot + $width / 2.0 - $x, ($y1 + $y2) / 2.0 - $y) > $reach} {
    lappend beyond [lindex $left 0]
    set left [lrange $left 1 end]
    continue
  }
  spare_add_group $index $x $y
  incr index
  set left [spare_uncovered $left $reach]
}
puts "spares: $seeded groups seeded on a grid of [format %.1f [expr {$pitch / $dbu}]] um, [expr {$index - $seeded}] added for samples out of reach"
foreach point $beyond {
  puts [format "spares: no free row within reach of %.1f %.1f um" {*}[lmap value $point {expr {$value / double($dbu)}}]]
}
spare_protect
spare_write_plan [file dirname $output]/spare_groups.txt $spare_distance

# Fail when the spare cells take the L past the utilization check's band
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_l_area [expr {$core_width * $core_height - ($die_width - $die_notch_x) * ($die_height - $die_notch_y)}]
set filled [expr {100.0 * ([cell_area_with_scan] + [macro_area]) / $core_l_area}]
puts [format "spares: utilization over the L with the spare cells %.3f%%" $filled]
if {$filled > 100.0 * ($utilization + $utilization_band)} {
  error [format "spares: FAIL, cells, spare cells, taps and macros fill %.2f%% of the frozen L, over %.1f%%" $filled [expr {100.0 * ($utilization + $utilization_band)}]]
}

global_placement -timing_driven -density $place_density

# Continue each tile's chains through the top's own scan flops
set scan_chains {}
set last_tile ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master
      && [regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    foreach chain {0 1} {
      lappend scan_chains [list clk_core "[$inst getName]/scan_core_out\[$chain\]" "scan_core_out\[[expr {2 * $index + $chain}]\]"]
    }
    if {$index == 7} {
      set last_tile [$inst getName]
    }
  }
}
lappend scan_chains [list clk_ring $last_tile/scan_ring_out scan_ring_out]
source flow/common/scan_stitch.tcl

# Move each chain's tail latch to its output port
# The latch passes data half a period after the flops, so the way to the
# west edge is better taken ahead of it, where the shift has a whole period.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_*_tail [$inst getName]]} {
    continue
  }
  set port [lindex [[[$inst findITerm Q] getNet] getBTerms] 0]
  set pin_box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  $inst setLocation $x $y
}
puts "place global: tail latches moved to their output ports"

save_stage $output
