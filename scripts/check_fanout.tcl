# Fanout of the datapath flip-flops

source scripts/load_def.tcl

set limit 16
# Reset-tree registers drive the reset, which is no datapath
set excluded [expr {[info exists ::env(FANOUT_EXCLUDE)] ? $::env(FANOUT_EXCLUDE) : {*reset* *rst_n*}}]

# Tell whether a master repeats its input (buffer or inverter)
proc is_repeater {master} {
  regexp {^(BUF|INV|HB)[^_]*_ASAP7} [$master getName]
}

# Count the sinks of a net through buffers and inverters. Scan inputs and
# the chains' lockup latches belong to the scan path, not the datapath.
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
      continue
    }
    if {[is_repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sink_count [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

puts "check fanout: [file tail $::env(CHECK_DEF)], limit $limit sinks"
set results {}
set skipped {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set reset_tree 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set reset_tree 1
    }
  }
  if {$reset_tree} {
    lappend skipped $name
    continue
  }
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr sinks [sink_count [$iterm getNet]]
    }
  }
  lappend results [list $sinks $name]
}
if {![llength $results]} {
  puts "check fanout: FAIL, no flip-flops in [file tail $::env(CHECK_DEF)]"
  exit 1
}

set results [lsort -integer -decreasing -index 0 $results]
puts "check fanout: [llength $results] datapath flip-flops, [llength $skipped] reset-tree flip-flops left out: [lrange $skipped 0 7]"
puts "check fanout: worst flip-flops (sinks through buffers and inverters)"
foreach result [lrange $results 0 9] {
  puts [format "  %4d  %s" {*}$result]
}
set over 0
foreach result $results {
  if {[lindex $result 0] > $limit} {
    incr over
  }
}
if {$over} {
  puts "check fanout: FAIL, $over flip-flops drive more than $limit sinks"
  exit 1
}
puts "check fanout: PASS, no flip-flop drives more than $limit sinks"
