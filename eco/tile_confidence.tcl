# Tile ECO of release 1.2: confidence 0 for a partial window

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl
source flow/pdaf_tile/report.tcl
source tools/layout_steps.tcl
source tools/eco_steps.tcl
set block [ord::get_db_block]

# Find the nets of the change from the output registers, whose names come
# from the RTL. Each confidence bit's next state is an AND of its quotient
# bit and one enable, which is low for a range-edge or low-texture window
# or in reset; the partial flag's register gives its complement on QN.
proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

set confidence_loads {}
set enable_nets {}
foreach bit {12 13 14 15 16 17 18 19} {
  set flop [$block findInst "u_datapath.est_data\[$bit\]\$_DFF_P_"]
  if {$flop eq "NULL"} { eco_fail "no output register for est_data\[$bit\]" }
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  set gate [$driver getInst]
  if {![string match AND2x* [[$gate getMaster] getName]]} {
    eco_fail "est_data\[$bit\] is fed by [[$gate getMaster] getName], not an AND2"
  }
  set inputs {}
  foreach pin {A B} {
    lappend inputs [[$gate findITerm $pin] getNet]
  }
  lappend confidence_loads [list $gate $inputs]
  if {$enable_nets eq ""} {
    set enable_nets $inputs
  } else {
    set enable_nets [lmap net $enable_nets { expr {$net in $inputs ? $net : [continue]} }]
  }
}
if {[llength $enable_nets] != 1} {
  eco_fail "the confidence bits share [llength $enable_nets] input nets, not one enable"
}
set enable [lindex $enable_nets 0]

# The enable's gate must read the range-edge and low-texture registers
set enable_gate [[$enable getFirstOutput] getInst]
set sources {}
foreach iterm [$enable_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set source [[$iterm getNet] getFirstOutput]
    if {$source ne "NULL"} { lappend sources [[$source getInst] getName] }
  }
}
foreach register {u_datapath.u_offset.range_edge u_datapath.result_low_texture} {
  if {[lsearch -glob $sources "$register\$*"] < 0} {
    eco_fail "the enable [$enable getName] is not driven from $register ($sources)"
  }
}
set partial_flop [$block findInst "u_datapath.result_partial\$_DFF_P_"]
if {$partial_flop eq "NULL"} { eco_fail "no register result_partial" }
set not_partial [[$partial_flop findITerm QN] getNet]
puts "eco: enable [$enable getName] from [$enable_gate getName] ([[$enable_gate getMaster] getName]), feeds [llength $confidence_loads] confidence bits; partial complement [$not_partial getName]"

# Time the start on extracted wires
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform/rcx_patterns.rules
set endpoints [lmap bit {12 13 14 15 16 17 18 19} { get_pins "u_datapath.est_data\\\[$bit\\\]\$_DFF_P_/D" }]
proc report_touched {label endpoints} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set touched_setup 1e9
  set touched_hold 1e9
  foreach pin $endpoints {
    set touched_setup [expr {min($touched_setup, [get_property $pin slack_max])}]
    set touched_hold [expr {min($touched_hold, [get_property $pin slack_min])}]
  }
  puts [format "eco: %s, confidence bits setup %.2f ps hold %.2f ps; design setup %.2f ps hold %.2f ps" \
    $label $touched_setup $touched_hold $setup $hold]
}
report_touched before $endpoints

# Hold every start cell in place; fillers may give way
set held {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { continue }
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
set fillers_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]

# Open the incremental session, then add the gate: the enable and the
# partial flag's complement into one AND2, whose output enables the eight
# confidence bits in place of the old enable
open_edit_session
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gate [odb::dbInst_create $block $master eco_partial_confidence]
set net [odb::dbNet_create $block eco_confidence_enable]
[$gate findITerm A] connect $enable
[$gate findITerm B] connect $not_partial
[$gate findITerm Y] connect $net
set x 0
set y 0
foreach load $confidence_loads {
  set load_gate [lindex $load 0]
  foreach iterm [$load_gate getITerms] {
    if {[$iterm getNet] eq $enable && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set box [$load_gate getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
}
set count [llength $confidence_loads]
$gate setLocation [expr {$x / $count}] [expr {$y / $count}]
$gate setPlacementStatus PLACED
puts "eco: added [$gate getName] ([$master getName]) at [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}] um, [llength [$enable getITerms]] pins left on [$enable getName], [llength [$net getITerms]] on [$net getName]"

# Place, route and time the edit
set result [route_edits]
puts "eco: edits routed, $result"
set place [$gate getLocation]
puts [format "eco: %s placed at %.3f %.3f um, [$gate getPlacementStatus]" [$gate getName] \
  [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
global_route -end_incremental
set faults [wiring_faults]
puts "eco: wiring faults $faults"
if {$faults != 0} { eco_fail "$faults wiring faults after routing the edit" }

# Release the start cells as they were
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

# Time the edit on extracted wires, and repair only if a changed path
# misses: the start met both with room
extract_for_timing $platform/rcx_patterns.rules
report_touched after $endpoints
proc touched_miss {endpoints margin} {
  foreach pin $endpoints {
    if {[get_property $pin slack_max] < 0 || [get_property $pin slack_min] < $margin} {
      return 1
    }
  }
  return 0
}
if {[touched_miss $endpoints $hold_repair_margin]} {
  puts "eco: a changed path misses, repairing"
  repair_on_extraction $hold_repair_margin
  report_touched repaired $endpoints
  if {[touched_miss $endpoints 0]} { eco_fail "a changed path still misses after repair" }
} else {
  puts "eco: the changed paths meet setup and the hold margin of $hold_repair_margin ps, no repair"
}
save_stage $::env(ECO_UNFILLED)

# Fill the rows again; fillers keep their names by row and site
filler_placement $filler_cells
global_connect
check_placement
set fillers_after [llength [get_cells FILLER_*]]
puts "eco: fillers $fillers_before before, $fillers_after after"

# Save before extraction, which drops the router's patches
save_stage $output
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
report_touched final $endpoints
report_routed_stage $output
