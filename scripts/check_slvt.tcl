# SLVT share of the cells

source scripts/load_def.tcl

set limit 32.0
puts "check slvt: [file tail $::env(CHECK_DEF)]"
set count [dict create L 0 SL 0 R 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count other
  }
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "check slvt: FAIL, no cells in [file tail $::env(CHECK_DEF)]"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "check slvt: %d cells, LVT %d, SLVT %d, RVT %d, other %d" \
  $cells [dict get $count L] [dict get $count SL] [dict get $count R] [dict get $count other]]
if {$share > $limit} {
  puts [format "check slvt: FAIL, SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "check slvt: PASS, SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
