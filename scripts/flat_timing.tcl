# Flat timing across the hierarchy

# One mode and one corner a session: the top's netlist linked with the
# tile's under each tile instance, each level's parasitics (a tile's read
# at its instance's path) and the top's SDC of the mode, which sets the
# derates. Fails on any setup or hold violation and on a missing input.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set_thread_count $::env(FLAT_THREADS)
puts "flat timing: mode $mode, corner $corner"

# Return PATH, or fail when it is missing or empty
proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "flat timing: FAIL, $path is missing or empty"
    exit 1
  }
  return $path
}

# Libraries of the corner
set libdir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [need $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [need $libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
read_liberty [need $libdir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
# The SRAMs have a typical view only, which the SDC derates by 10%
read_liberty [need $libdir/fakeram_256x64.lib]
read_liberty [need $libdir/fakeregfile_128x64.lib]

# Netlists
puts "flat timing: tile netlist $::env(FLAT_TILE_NETLIST)"
puts "flat timing: top netlist $::env(FLAT_TOP_NETLIST)"
read_verilog [need $::env(FLAT_TILE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design pdaf_top
set tiles [get_cells -filter "ref_name == pdaf_tile" *]
if {[llength $tiles] != 8} {
  puts "flat timing: FAIL, [llength $tiles] tile instances linked, not 8"
  exit 1
}

# Parasitics
puts "flat timing: top parasitics $::env(FLAT_TOP_SPEF)"
puts "flat timing: tile parasitics $::env(FLAT_TILE_SPEF), at [llength $tiles] instances"
read_spef [need $::env(FLAT_TOP_SPEF)]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need $::env(FLAT_TILE_SPEF)]
}
report_parasitic_annotation

# Drivers of no load, open outputs of spare cells among them, which
# extraction leaves without parasitics; the make rule holds the timer's
# count of drivers without parasitics to it
set unloaded 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr unloaded
  }
}
puts "flat timing: $unloaded drivers of nets with no load"

# Constraints of the mode
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/pdaf_top.sdc"}]
puts "flat timing: constraints $sdc"
read_sdc [need $sdc]

# Return the path end of least slack among ENDS. Setup leaves out those
# that end on a latch's D: a latch that borrows shows zero slack there,
# and its path goes on to the next flop, where it is judged.
proc worst_end {ends delay} {
  set worst ""
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {$delay eq "max" && [string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Return slack, start and end of a path end
proc describe {end} {
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Worst slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/hold.rpt
puts [format "flat timing: %s %s, setup worst slack %.2f ps, hold worst slack %.2f ps" $mode $corner $setup $hold]
foreach delay {max min} check {setup hold} {
  set worst [worst_end [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] $delay]
  if {$worst eq ""} {
    puts "flat timing: FAIL, no $check path found"
    exit 1
  }
  puts [format "flat timing: worst %s path %.2f ps, %s to %s" $check {*}[describe $worst]]
  set failing [find_timing_paths -path_delay $delay -slack_max -0.01 -group_path_count 100000 -endpoint_path_count 1]
  puts "flat timing: [llength $failing] endpoints fail $check"
  foreach end [lrange $failing 0 9] {
    puts [format "flat timing:   %.2f ps, %s to %s" {*}[describe $end]]
  }
}

# Paths between the levels, by direction and by tile
set hold_target 30
set pin_sets [dict create]
foreach tile $tiles {
  set name [get_full_name $tile]
  dict set pin_sets "top to $name" [get_pins -of_objects $tile -filter "direction == input"]
  dict set pin_sets "$name to top" [get_pins -of_objects $tile -filter "direction == output"]
}
set worst_inter [dict create max {} min {}]
set close_hold 0
foreach {label pins} $pin_sets {
  set figures {}
  foreach delay {max min} {
    set worst [worst_end [find_timing_paths -path_delay $delay -through $pins -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] $delay]
    if {$worst eq ""} {
      puts "flat timing: FAIL, no $delay path from $label"
      exit 1
    }
    set slack [get_property $worst slack]
    lappend figures [format %.1f $slack]
    set current [dict get $worst_inter $delay]
    if {$current eq "" || $slack < [lindex $current 0]} {
      dict set worst_inter $delay [describe $worst]
    }
  }
  # Paths under the tile closure's hold margin
  set near [find_timing_paths -path_delay min -through $pins -slack_max $hold_target -group_path_count 10000 -endpoint_path_count 1]
  incr close_hold [llength $near]
  puts [format "flat timing: %-26s setup %7s ps, hold %7s ps, %d endpoints under %d ps of hold" $label {*}$figures [llength $near] $hold_target]
}

# Worst paths between the levels
foreach delay {max min} check {setup hold} {
  lassign [dict get $worst_inter $delay] slack from to
  puts [format "flat timing: worst inter-level %s %.1f ps, %s to %s" $check $slack $from $to]
  report_checks -path_delay $delay -through [get_pins -of_objects $tiles] -group_path_count 5 -sort_by_slack > $reports/inter_$check.rpt
}
if {$close_hold > 0} {
  puts "flat timing: note, $close_hold inter-level endpoints hold by less than the tile's $hold_target ps target"
}
puts "flat timing: reports in $reports"

# Verdict, to the timer's 0.01 ps of rounding
set inter_hold [lindex [dict get $worst_inter min] 0]
if {$setup < -0.01 || $hold < -0.01} {
  puts [format "flat timing: FAIL, %s %s, setup %.2f ps, hold %.2f ps, inter-level hold %.1f ps" $mode $corner $setup $hold $inter_hold]
  exit 1
}
puts [format "flat timing: PASS, %s %s, setup %.2f ps, hold %.2f ps, inter-level hold %.1f ps" $mode $corner $setup $hold $inter_hold]
