# Hand-off timing consistency

package require json

set views $::env(HANDOFF_DIR)
set kit_libs $::env(HANDOFF_LIBS)
set sram_libs $::env(HANDOFF_SRAM_LIBS)

# Both sides read the same netlist and constraints. What may differ is
# the extraction, since sign-off extracts afresh, and the reference pin,
# which here serves both corners and lies up to 4 ps from either corner's
# own, so worst slacks must agree within 1% of the functional period. The
# tile's Liberty is timed against its own netlist under one boundary,
# where only the model's interpolation differs, so 2 ps is allowed.
set period 888.89
set signoff_tolerance [expr {0.01 * $period}]
set model_tolerance 2.0

proc libraries {corner} {
  lmap lib $::kit_libs { string map [list _SS_ _${corner}_] $lib }
}

proc read_design {libs netlist top spef sdc} {
  suppress_msg 1212 1140
  foreach lib $libs { read_liberty $lib }
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e29}
}

# One timing session: print the worst slacks, and each port's with -ports
if {[info exists ::env(HANDOFF_SESSION)]} {
  lassign $::env(HANDOFF_SESSION) kind level mode corner
  if {$kind eq "liberty"} {
    read_design [concat [libraries $corner] $views/pdaf_tile/pdaf_tile_$corner.lib] \
      $::env(HANDOFF_WRAPPER) pdaf_tile_boundary "" $::env(HANDOFF_BOUNDARY_SDC)
  } else {
    set libs [libraries $corner]
    if {$level eq "pdaf_top"} {
      lappend libs $views/pdaf_tile/pdaf_tile_$corner.lib {*}$sram_libs
    }
    set sdc [expr {$kind eq "boundary" ? $::env(HANDOFF_BOUNDARY_SDC) : "$views/$level/${level}_$mode.sdc"}]
    read_design $libs $views/$level/${level}_sim.v $level $views/$level/${level}_$corner.spef $sdc
    report_parasitic_annotation
  }
  puts "result setup [sta::worst_slack -max]"
  puts "result hold [sta::worst_slack -min]"
  if {$kind ne "signoff"} {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk_core clk_ring} || [get_property $port direction] ni {input output}} continue
      puts "port $name [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  exit 0
}

# Check every input first
set failures {}
set inputs [list $::env(HANDOFF_SIGNOFF_TOP) $::env(HANDOFF_SIGNOFF_TILE)]
foreach level {pdaf_top pdaf_tile} {
  lappend inputs $views/$level/${level}_sim.v $views/$level/${level}_func.sdc $views/$level/${level}_shift.sdc
  foreach corner {SS FF} { lappend inputs $views/$level/${level}_$corner.spef $views/pdaf_tile/pdaf_tile_$corner.lib }
}
foreach file [concat $inputs $kit_libs [libraries FF] $sram_libs] {
  if {![file readable $file]} { lappend failures "missing input $file" }
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL  $failure" }
  puts "handoff timing: FAIL"
  exit 1
}

# Boundary constraints of the tile: its own, against the clock at the port
# and without the port driver, as the Liberty views were written
file mkdir $::env(HANDOFF_WORK)
set boundary_sdc $::env(HANDOFF_WORK)/pdaf_tile_boundary.sdc
set channel [open $boundary_sdc w]
foreach line [split [read [open $views/pdaf_tile/pdaf_tile_func.sdc]] \n] {
  if {[string match set_driving_cell* $line]} continue
  puts $channel [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {}]
}
close $channel

# Wrapper that holds the tile as one Liberty cell, from the netlist's
# port declarations
set ports {}
set declarations {}
set channel [open $views/pdaf_tile/pdaf_tile_sim.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[^]]*\]\s*)?(\S+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations $line
  } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7)} $line]} {
    break
  }
}
close $channel
set channel [open $::env(HANDOFF_WORK)/pdaf_tile_boundary.v w]
puts $channel "module pdaf_tile_boundary ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  pdaf_tile u_tile ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
puts $channel "endmodule"
close $channel
set ::env(HANDOFF_WRAPPER) $::env(HANDOFF_WORK)/pdaf_tile_boundary.v
set ::env(HANDOFF_BOUNDARY_SDC) $boundary_sdc

# Run the sessions, four at a time
set sessions {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    lappend sessions [list signoff pdaf_top $mode $corner] [list signoff pdaf_tile $mode $corner]
  }
}
foreach corner {SS FF} {
  lappend sessions [list boundary pdaf_tile func $corner] [list liberty pdaf_tile func $corner]
}
set results {}
set unannotated {}
for {set first 0} {$first < [llength $sessions]} {incr first 4} {
  set running {}
  foreach session [lrange $sessions $first $first+3] {
    set log $::env(HANDOFF_WORK)/[join $session _].log
    set ::env(HANDOFF_SESSION) $session
    lappend running $session [open "|[list [info nameofexecutable] -no_splash -exit [info script]] 2>@1" r]
    puts "handoff timing: started $session"
  }
  unset ::env(HANDOFF_SESSION)
  foreach {session pipe} $running {
    set log $::env(HANDOFF_WORK)/[join $session _].log
    set text [read $pipe]
    set channel [open $log w]
    puts -nonewline $channel $text
    close $channel
    if {[catch {close $pipe} message]} {
      lappend failures "session $session failed, see $log"
      continue
    }
    foreach line [split $text \n] {
      if {[regexp {^result (\w+) (\S+)$} $line -> check value]} {
        dict set results $session $check $value
      } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> port setup hold]} {
        dict set results $session port $port [list $setup $hold]
      } elseif {[regexp {^Found (\d+) unannotated drivers} $line -> count] && $count > 0} {
        dict set unannotated [lindex $session 1] $count
      }
    }
    if {![dict exists $results $session setup] || ![dict exists $results $session hold]} {
      lappend failures "session $session printed no slack, see $log"
    }
  }
}

# Tie cells drive their pins by abutment and have no extracted net
dict for {level count} $unannotated {
  puts "note $level: $count drivers without parasitics"
}

# Compare worst slacks with sign-off's figures on the same layout
proc compare {label ours theirs tolerance} {
  if {![finite $ours] || ![finite $theirs]} {
    lappend ::failures "$label: no slack to compare ($ours against $theirs)"
    return
  }
  set gap [expr {$ours - $theirs}]
  set verdict [expr {abs($gap) <= $tolerance ? "ok" : "FAIL"}]
  puts [format "%-4s %-44s %9.1f ps  sign-off %9.1f ps  difference %6.1f ps" $verdict $label $ours $theirs $gap]
  if {$verdict ne "ok"} { lappend ::failures "$label differs by [format %.1f $gap] ps" }
}

foreach {level report} [list pdaf_top $::env(HANDOFF_SIGNOFF_TOP) pdaf_tile $::env(HANDOFF_SIGNOFF_TILE)] {
  set figures [dict get [json::json2dict [read [open $report]]] figures]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set session [list signoff $level $mode $corner]
      if {![dict exists $results $session]} continue
      foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
          lappend failures "$report has no figure $key"
          continue
        }
        compare "$level $mode $corner $check" [dict get $results $session $check] \
          [expr {1000 * [dict get $figures $key]}] $signoff_tolerance
      }
    }
  }
}

# Compare the tile's port slacks through its Liberty with its netlist's.
# The scan inputs end at the chains' head lockup latches, whose borrowing
# the model leaves out, and carry no data in this mode, so they stay out.
set latch_inputs {scan_core_in* scan_ring_in}
foreach corner {SS FF} {
  set netlist [list boundary pdaf_tile func $corner]
  set model [list liberty pdaf_tile func $corner]
  if {![dict exists $results $netlist port] || ![dict exists $results $model port]} continue
  foreach check {setup hold} index {0 1} {
    set worst 0.0
    set where ""
    set compared 0
    set unmatched {}
    dict for {port slacks} [dict get $results $netlist port] {
      if {[llength [lmap pattern $latch_inputs { if {![string match $pattern $port]} continue; set port }]]} continue
      set ours [lindex $slacks $index]
      set theirs [expr {[dict exists $results $model port $port] ? [lindex [dict get $results $model port $port] $index] : "none"}]
      if {[finite $ours] != [finite $theirs]} {
        lappend unmatched $port
        continue
      }
      if {![finite $ours]} continue
      incr compared
      if {abs($theirs - $ours) >= abs($worst)} {
        set worst [expr {$theirs - $ours}]
        set where $port
      }
    }
    set verdict [expr {abs($worst) <= $model_tolerance && ![llength $unmatched] ? "ok" : "FAIL"}]
    puts [format "%-4s pdaf_tile Liberty %s %-5s at %3d ports: largest difference %5.1f ps (%s)" \
      $verdict $corner $check $compared $worst $where]
    if {[llength $unmatched]} {
      lappend failures "pdaf_tile $corner $check: timed on one side only at [join [lrange $unmatched 0 9]]"
    } elseif {$verdict ne "ok"} {
      lappend failures "pdaf_tile Liberty $corner $check differs from the netlist by [format %.1f $worst] ps at $where"
    }
  }
}

puts "note pdaf_tile Liberty: not compared at [join $latch_inputs { and }], which end at lockup latches"
foreach failure $failures { puts "FAIL  $failure" }
puts "handoff timing: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
exit [expr {[llength $failures] > 0}]
