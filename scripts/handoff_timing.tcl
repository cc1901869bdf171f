# Hand-off timing consistency

package require json

set views $::env(HANDOFF_DIR)
set kit_libs $::env(HANDOFF_LIBS)
set sram_libs $::env(HANDOFF_SRAM_LIBS)

# Both sides read the same netlist and constraints. What may differ is
# the extraction, since sign-off extracts afresh, and the reference pin,
# which here serves both corners and lies up to 4 ps from either corner's
# own, so the slacks of one endpoint must agree within 1% of the
# functional period. The tile's Liberty is timed against its own netlist
# under one boundary, where only the model's interpolation differs, so
# 2 ps is allowed.
# The speed grade's period, as the constraints take it (SDC_CORE_PERIOD)
set period 888.89
if {[info exists ::env(SDC_CORE_PERIOD)] && $::env(SDC_CORE_PERIOD) ne ""} {
  set period $::env(SDC_CORE_PERIOD)
}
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

# One timing session: print the worst slacks, then every endpoint's or
# every port's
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
  if {$kind eq "signoff"} {
    foreach side {max min} {
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        puts [join [list end $side [$end check_role] [expr {1e12 * [$end slack]}] [get_full_name [$end pin]]] \t]
      }
    }

    # Count the clock gates whose plain CLK to GCLK arc the constants disable
    set gates 0
    foreach edge [sta::disabled_edges_sorted] {
      if {[$edge is_disabled_constant] && [$edge cond] eq "" && [get_property [$edge to_pin] lib_pin_name] eq "GCLK"} {
        incr gates
      }
    }
    puts "gates $gates"
  } else {
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name in {clk_core clk_ring} || [get_property $port direction] ni {input output}} continue
      puts "port $name [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  exit 0
}

# Check every input first
set levels [expr {[info exists ::env(HANDOFF_LEVELS)] ? $::env(HANDOFF_LEVELS) : {pdaf_top pdaf_tile}}]
set reports [dict create pdaf_top $::env(HANDOFF_SIGNOFF_TOP) pdaf_tile $::env(HANDOFF_SIGNOFF_TILE)]
set failures {}
set inputs {}
foreach level $levels {
  set report [dict get $reports $level]
  lappend inputs $report $views/$level/${level}_sim.v $views/$level/${level}_func.sdc $views/$level/${level}_shift.sdc
  foreach corner {SS FF} {
    lappend inputs $views/$level/${level}_$corner.spef $views/pdaf_tile/pdaf_tile_$corner.lib
    foreach mode {func shift} { lappend inputs [file dirname $report]/timing/$mode/$corner/sta.tsv }
  }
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
    foreach level $levels { lappend sessions [list signoff $level $mode $corner] }
  }
}
if {"pdaf_tile" in $levels} {
  foreach corner {SS FF} {
    lappend sessions [list boundary pdaf_tile func $corner] [list liberty pdaf_tile func $corner]
  }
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
      if {[string match "end\t*" $line]} {
        # Keep the worst slack of an endpoint that stands in two path groups
        lassign [split $line \t] - side role slack pin
        set key [list $role $pin]
        if {![dict exists $results $session ends $side $key] || $slack < [dict get $results $session ends $side $key]} {
          dict set results $session ends $side $key $slack
        }
      } elseif {[regexp {^gates (\d+)$} $line -> count]} {
        dict set results $session gates $count
      } elseif {[regexp {^result (\w+) (\S+)$} $line -> check value]} {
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

# Read sign-off's worst slack at every endpoint of one mode and corner,
# keyed by check type and pin. An endpoint in two path groups keeps its
# worse slack.
proc signoff_ends {file} {
  set ends {max {} min {}}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line \t]
    lassign $fields - side role port slack pin
    if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    set slack [expr {1000 * $slack}]
    set key [list $role $pin]
    if {![dict exists $ends $side $key] || $slack < [dict get $ends $side $key]} {
      dict set ends $side $key $slack
    }
  }
  close $channel
  return $ends
}

# The worst endpoint of one side, ties broken by name
proc worst_end {ends} {
  set worst {}
  foreach key [lsort [dict keys $ends]] {
    if {$worst eq "" || [dict get $ends $key] < [dict get $ends $worst]} { set worst $key }
  }
  return $worst
}

proc compare_end {label whose key ours theirs} {
  lassign $key role pin
  set where [format "%-14s %s (%s)" $whose $pin $role]
  if {![finite $ours] || ![finite $theirs]} {
    lassign [lmap value [list $ours $theirs] { expr {[finite $value] ? [format "%.1f ps" $value] : "none"} }] ours theirs
    puts [format "%-4s %-24s %s: hand-off %s, sign-off %s" FAIL $label $where $ours $theirs]
    lappend ::failures "$label at $pin ($role) is timed on one side only (hand-off $ours, sign-off $theirs)"
    return
  }
  set gap [expr {$ours - $theirs}]
  set verdict [expr {abs($gap) <= $::signoff_tolerance ? "ok" : "FAIL"}]
  puts [format "%-4s %-24s %s: hand-off %.1f ps, sign-off %.1f ps, difference %.1f ps" $verdict $label $where $ours $theirs $gap]
  if {$verdict ne "ok"} { lappend ::failures "$label at $pin ($role) differs by [format %.1f $gap] ps" }
}

# Compare each mode, corner and check on matched endpoints: sign-off's
# worst endpoint timed from the views, the views' worst endpoint looked
# up in sign-off's list, and the endpoints that only one side times.
# The worst slacks themselves differ wherever the two sides' worst
# endpoints differ, so they are printed for information only.
foreach level $levels {
  set report [dict get $reports $level]
  set figures [dict get [json::json2dict [read [open $report]]] figures]
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set session [list signoff $level $mode $corner]
      if {![dict exists $results $session]} continue
      set endpoints [file dirname $report]/timing/$mode/$corner/sta.tsv
      if {[catch {signoff_ends $endpoints} theirs]} {
        lappend failures $theirs
        continue
      }
      foreach check {setup hold} side {max min} {
        set label "$level $mode $corner $check"
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
          lappend failures "$report has no figure $key"
          continue
        }
        set figure [expr {1000 * [dict get $figures $key]}]
        set ours [expr {[dict exists $results $session ends $side] ? [dict get $results $session ends $side] : {}}]
        set signoff_worst [worst_end [dict get $theirs $side]]
        set handoff_worst [worst_end $ours]
        if {$signoff_worst eq "" || abs([dict get $theirs $side $signoff_worst] - $figure) > 0.002} {
          lappend failures "$endpoints does not give sign-off's $check figure [format %.3f $figure] ps"
          continue
        }

        set worst [expr {[dict exists $results $session $check] ? [dict get $results $session $check] : "none"}]
        if {[finite $worst]} {
          puts [format "info %-24s worst slack: hand-off %.1f ps, sign-off %.1f ps, difference %.1f ps" \
            $label $worst $figure [expr {$worst - $figure}]]
        }

        foreach whose {sign-off hand-off} key [list $signoff_worst $handoff_worst] {
          if {$key eq "" || ($whose eq "hand-off" && $key eq $signoff_worst)} continue
          set here [expr {[dict exists $ours $key] ? [dict get $ours $key] : "none"}]
          set there [expr {[dict exists $theirs $side $key] ? [dict get $theirs $side $key] : "none"}]
          compare_end $label "$whose worst" $key $here $there
        }

        set only_signoff [lmap key [dict keys [dict get $theirs $side]] { if {[dict exists $ours $key]} continue; lindex $key 1 }]
        set only_handoff [lmap key [dict keys $ours] { if {[dict exists $theirs $side $key]} continue; lindex $key 1 }]
        set both [expr {[dict size $ours] - [llength $only_handoff]}]
        if {![llength $only_signoff] && ![llength $only_handoff]} {
          puts [format "ok   %-24s endpoints: %d on both sides" $label $both]
        } else {
          puts [format "FAIL %-24s endpoints: %d on both sides, %d in sign-off only, %d in the hand-off only" \
            $label $both [llength $only_signoff] [llength $only_handoff]]
          set message "$label: [llength $only_signoff] endpoints timed by sign-off only"
          if {[llength $only_signoff]} { append message " (first [join [lrange [lsort $only_signoff] 0 2] {, }])" }
          append message ", [llength $only_handoff] by the hand-off only"
          if {[llength $only_handoff]} { append message " (first [join [lrange [lsort $only_handoff] 0 2] {, }])" }
          lappend failures $message
        }
      }
      if {[dict exists $results $session gates] && [dict get $results $session gates] > 0} {
        puts "note $level $mode $corner: [dict get $results $session gates] clock gates pass no rising clock edge under the mode's constants"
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
