# Stage check: constraints, macros and supplies of a saved database

source flow/common/open.tcl

set block [ord::get_db_block]
set faults 0

# Report a fault and count it
proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# Read the SDC again and catch names that match nothing and other warnings
puts "check stage: constraints of [file tail $::env(FLOW_SDC)]"
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing} $line]} {
    fault "constraint matches nothing: $line"
  } elseif {[regexp {WARNING|ERROR} $line]} {
    fault "constraint refused: $line"
  }
}

# Find endpoints without a check, inputs and outputs without a delay,
# unclocked registers and loops; CHECK_NOTES names messages that only
# inform, such as the layout tool's on tied pins of a block's model
puts "check stage: check_setup"
with_output_to_variable setup_messages { check_setup -verbose }
set notes [expr {[info exists ::env(CHECK_NOTES)] ? $::env(CHECK_NOTES) : ""}]
foreach line [split [string trim $setup_messages] \n] {
  set note 0
  foreach pattern $notes {
    if {[string match $pattern $line]} {
      set note 1
    }
  }
  if {$note} {
    puts "note: $line"
  } elseif {[string trim $line] ne ""} {
    fault "check_setup: $line"
  }
}

# Hold every macro inside the die, fixed and clear of the others
puts "check stage: macros"
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fault "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro [$inst getName] lies outside the die"
  }
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macro [$inst getName] overlaps a routing blockage on [[$other getTechLayer] getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check stage: [llength $macros] macros"

# Find supply pins on no net or on a net of the wrong kind
puts "check stage: supply pins"
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "check stage: $supply_pins supply pins"
# Check the grid's connectivity, with the cells only once they stand in
# rows, and fed at its pins where the level has them
set stage_options {}
if {![string match *place_detail* $::env(FLOW_INPUT)]} {
  lappend stage_options -floorplanning
}
foreach net_name {VDD VSS} {
  set options $stage_options
  if {[llength [[$block findNet $net_name] getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  if {[catch {check_power_grid -net $net_name {*}$options} message]} {
    fault "power grid of $net_name: $message"
  }
}

if {$faults} {
  puts "check stage: FAIL, $faults faults in [file tail $::env(FLOW_INPUT)]"
  exit 1
}
puts "check stage: PASS, [file tail $::env(FLOW_INPUT)]"
