# Utilization over the core, notch left out

source scripts/load_def.tcl
source scripts/core_area.tcl

set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)

set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [master_area $master]}]
  } elseif {[is_physical $master]} {
    set taps [expr {$taps + [master_area $master]}]
  } else {
    set cells [expr {$cells + [master_area $master]}]
  }
}
set core [core_area]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core}]
puts [format "check utilization: %s, cells %.0f um2, taps %.0f um2, macros %.0f um2 over a core of %.0f um2 (%d corners)" \
  [file tail $::env(CHECK_DEF)] $cells $taps $macros $core [llength [die_corners]]]
if {$utilization < $low || $utilization > $high} {
  puts [format "check utilization: FAIL, %.1f%%, not within %.1f%% to %.1f%%" $utilization $low $high]
  exit 1
}
puts [format "check utilization: PASS, %.1f%%, within %.1f%% to %.1f%%" $utilization $low $high]
