# Konstanz-PDAF timing ECO on the routed design

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
source tools/edit_steps.tcl
add_level_hold_margin

# Time on extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform/rcx_patterns.rules
puts [format "eco: before, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Clock leaves that capture late on hold paths
# The clock report holds the hold paths between the top's own registers to
# 30 ps of capture after launch at each corner. A leaf buffer that lands in
# a channel beside the spine's fences, far from its registers, can come out
# late: in run r14-release-4, at FF, u_collector.capture[6][7] on
# clkbuf_leaf_43 (a BUFx8 80 um from its driver) captured 30.9 ps after its
# scan neighbour capture[6][10] on clkbuf_leaf_41 launched. Each leaf that
# captures over the aim gets the next larger clock buffer, round by round,
# until every pair keeps the aim or no such leaf can grow. A layout with no
# pair over the aim is left as it is.
# Capture after launch that the leaves are grown to keep, against the
# clock report's 30 ps, with room for sign-off's extraction (1.3 ps more
# than the flow's in run r14-release-4), and the most rounds
set leaf_hold_skew_aim 25
set leaf_rounds 3

# The top's registers on clk_core, as the clock report takes them: no clock
# gate, SRAM or tile
set top_registers {}
foreach cell [get_cells -filter "ref_name != $tile_master && ref_name !~ ICG* && ref_name !~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    if {[lsearch [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] >= 0} {
      lappend top_registers $cell
      break
    }
  }
}

# Arrival of the clock at CELL's clock pin at CORNER, in ps, as the hold
# paths into it see it
proc clock_arrival {cell corner} {
  set end [lindex [find_timing_paths -path_delay min -corner $corner -to $cell -endpoint_path_count 1 -group_path_count 1] 0]
  if {$end eq ""} {
    return ""
  }
  expr {[$end target_clk_delay] * 1e12}
}

# The drivers of the capture clock pins whose hold paths between the top's
# registers capture over AIM ps after launch, at any corner, as a dict of
# leaf to the largest figure; prints the largest pair at each corner
proc late_capture_leaves {registers aim} {
  global corners
  set leaves [dict create]
  foreach corner $corners {
    set arrivals [dict create]
    set worst [list -1e9 "" ""]
    foreach end [find_timing_paths -path_delay min -corner $corner -from $registers -to $registers -group_path_count 2000 -endpoint_path_count 1] {
      set capture [get_property $end endpoint_clock_pin]
      if {$capture eq "" || ![get_property $capture is_register_clock]} {
        continue
      }
      set launch_cell [get_cells -of_objects [get_property $end startpoint]]
      set name [get_full_name $launch_cell]
      if {![dict exists $arrivals $name]} {
        dict set arrivals $name [clock_arrival $launch_cell $corner]
        if {[dict get $arrivals $name] eq ""} {
          puts "eco: no hold path into $name at $corner, which gives its clock arrival; its paths are left out"
        }
      }
      if {[dict get $arrivals $name] eq ""} {
        continue
      }
      set skew [expr {[$end target_clk_delay] * 1e12 - [dict get $arrivals $name]}]
      if {$skew > [lindex $worst 0]} {
        set worst [list $skew $name [get_full_name [get_cells -of_objects $capture]]]
      }
      if {$skew > $aim} {
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $capture] -filter "direction == output"]]
        set leaf_name [get_full_name $leaf]
        if {![dict exists $leaves $leaf_name] || [dict get $leaves $leaf_name] < $skew} {
          dict set leaves $leaf_name $skew
        }
      }
    }
    puts [format "eco: %s, largest capture after launch on hold paths %.1f ps, %s to %s" $corner {*}$worst]
  }
  return $leaves
}

# Clock leaves that launch late on setup paths
# The clock report holds the setup paths between the top's registers to
# 27 ps of launch after capture at func SS. Built with the same 20 ps
# bound, the tree of run r17-dev launched u_back_end.u_back.tag_valid 30 ps
# after u_back_end.u_queue.held captured, and u_bank_array.held_address[7]
# 33.6 ps after the scan lockup latch at the tail of chain 15; the late
# leaves are BUFx4 with 10 to 13 sinks. Each leaf that launches over the
# aim gets the next larger clock buffer in the same rounds as above, which
# brings a late leaf towards the others on both checks.
set leaf_setup_skew_aim 24

# The drivers of the launch clock pins whose setup paths between the top's
# registers launch over AIM ps after capture at the first corner, as a dict
# of leaf to the largest figure; prints the largest pair
proc late_launch_leaves {registers aim} {
  global corner
  set leaves [dict create]
  set worst [list -1e9 "" ""]
  foreach end [find_timing_paths -path_delay max -corner $corner -from $registers -to $registers -group_path_count 2000 -endpoint_path_count 1] {
    set capture [get_property $end endpoint_clock_pin]
    if {$capture eq "" || ![get_property $capture is_register_clock]} {
      continue
    }
    set launch [lindex [get_pins -quiet -of_objects [get_cells -of_objects [get_property $end startpoint]] -filter "is_register_clock == 1"] 0]
    if {$launch eq ""} {
      continue
    }
    # The property is in the libraries' unit, ps
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    if {$skew > [lindex $worst 0]} {
      set worst [list $skew [get_full_name [get_cells -of_objects $launch]] [get_full_name [get_cells -of_objects $capture]]]
    }
    if {$skew > $aim} {
      set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $launch] -filter "direction == output"]]
      set leaf_name [get_full_name $leaf]
      if {![dict exists $leaves $leaf_name] || [dict get $leaves $leaf_name] < $skew} {
        dict set leaves $leaf_name $skew
      }
    }
  }
  puts [format "eco: %s, largest launch after capture on setup paths %.1f ps, %s to %s" $corner {*}$worst]
  return $leaves
}

set edits_open 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
  set grown 0
  set late_leaves [late_capture_leaves $top_registers $leaf_hold_skew_aim]
  dict for {leaf skew} [late_launch_leaves $top_registers $leaf_setup_skew_aim] {
    if {![dict exists $late_leaves $leaf]} {
      dict set late_leaves $leaf $skew
    }
  }
  dict for {leaf skew} $late_leaves {
    set master [get_property [get_cells $leaf] ref_name]
    set size [lsearch $clock_buffers $master]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} {
      puts [format "eco: leaf %s (%s) is %.1f ps late and cannot grow" $leaf $master $skew]
      continue
    }
    if {!$edits_open} {
      begin_edits
      set edits_open 1
    }
    replace_cell [get_cells $leaf] [lindex $clock_buffers [expr {$size + 1}]]
    puts [format "eco: leaf %s is %.1f ps late, %s to %s" $leaf $skew $master [lindex $clock_buffers [expr {$size + 1}]]]
    incr grown
  }
  if {$grown == 0} {
    break
  }
  puts "eco: round $round, $grown clock leaves grown, [route_edits]"
}
if {$edits_open} {
  end_edits
  extract_for_timing $platform/rcx_patterns.rules
  late_capture_leaves $top_registers $leaf_hold_skew_aim
  late_launch_leaves $top_registers $leaf_setup_skew_aim
}

# Hold margin on the paths from the stream and ring inputs
# Run r17-dev repaired s_axis_pix_tdata[19] into the input stage to 6 ps
# by the flow's extraction; sign-off read 1.3 ps and the flat timing with
# the tiles -2.88 ps at FF. These registers take 10 ps more hold, so the
# repair below pads them past both readings. Registers that already carry
# the margin between the levels keep it.
set port_hold_margin 10
set tiles [get_cells -hierarchical * -filter "ref_name == $tile_master"]
set level_cells {}
foreach end [get_fanout -from [get_pins -of_objects $tiles -filter "direction == output && name !~ scan_*"] -endpoints_only] {
  set cell [get_cells -quiet -of_objects $end]
  if {$cell ne ""} {
    lappend level_cells [get_full_name $cell]
  }
}
set port_captures {}
foreach end [get_fanout -from [get_ports {s_axis_pix_* ring_in_* m_axis_est_tready}] -endpoints_only] {
  set cell [get_cells -quiet -of_objects $end]
  if {$cell eq "" || [get_property $cell ref_name] eq $tile_master || [get_full_name $cell] in $level_cells} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    lappend port_captures [get_full_name $pin]
  }
}
set port_captures [get_pins [lsort -unique $port_captures]]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $port_hold_margin}] $port_captures
puts "eco: [llength $port_captures] clock pins behind the stream and ring inputs get $port_hold_margin ps more hold"

# Repair with the hold margin of the tree, route the touched nets and
# extract again, round by round
repair_on_extraction $hold_repair_margin
puts "eco: wiring faults [wiring_faults]"

# Save before the last extraction, which drops the router's patches
save_stage $output
extract_for_timing $platform/rcx_patterns.rules
puts [format "eco: after, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_cell_counts
report_routed_stage $output
