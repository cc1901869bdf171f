# Placed paths at the speed grade's period

# Time a routed stage behind its tree on extracted wires, a placed one on
# estimates with ideal clocks
set routed [expr {[info exists ::env(PATHS_ROUTED)] && $::env(PATHS_ROUTED) eq "1"}]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/common/open.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Endpoints that are flip-flops, by the unit that holds them
set units [dict create]
set failing 0
set worst 1e9
set worst_path ""
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $end endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
    continue
  }
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk_core"} {
    continue
  }
  set slack [get_property $end slack]
  if {$slack < $worst} {
    set worst $slack
    set worst_path [get_full_name $pin]
  }
  if {$slack < 0} {
    incr failing
    set parts [split [get_full_name $cell] .]
    set unit [join [lrange $parts 0 [expr {[string match u_* [lindex $parts 1]] ? 1 : 0}]] .]
    regsub {\[[0-9]+\]$} $unit {} unit
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $slack]
    }
    lassign [dict get $units $unit] count least
    dict set units $unit [list [incr count] [expr {min($least, $slack)}]]
  }
}
if {$worst_path eq ""} {
  puts "grade paths: FAIL, no flip-flop endpoint of clk_core found"
  exit 1
}
puts [format "grade paths: clk_core %.2f ps, worst flip-flop endpoint %.2f ps at %s" \
  [expr {[get_property [get_clocks clk_core] period]}] $worst $worst_path]
puts "grade paths: $failing flip-flop endpoints miss setup"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count least
  puts [format "grade paths: unit %-40s %5d endpoints, worst %8.2f ps" $unit $count $least]
}

# Cells by threshold voltage
set counts [dict create L 0 SL 0 R 0]
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isFiller]} {
    continue
  }
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "grade paths: %d cells, %.1f um2, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $total [expr {$area / double($microns * $microns)}] \
  [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
  [expr {100.0 * [dict get $counts R] / $total}]]

# The five worst flip-flop paths in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -path_group clk_core -fields {fanout capacitance slew}
