# Spare cell check

source scripts/load_def.tcl
source flow/common/spares.tcl

set faults 0
set started [clock milliseconds]

# Report one item
proc verdict {ok text} {
  global faults
  if {$ok} {
    puts "  ok    $text"
  } else {
    puts "  FAIL  $text"
    incr faults
  }
}

# Report one item that holds when its list of faults is empty, naming the
# first few
proc verdict_list {text problems} {
  set count [llength $problems]
  if {$count == 0} {
    verdict 1 $text
    return
  }
  set shown [join [lrange $problems 0 4] ", "]
  if {$count > 5} {
    append shown ", [expr {$count - 5}] more"
  }
  verdict 0 "$text: $shown"
}

# Print a figure that is no verdict
proc note {text} {
  puts "  note  $text"
}

# Return the names of what drives a net: output pins and input ports
proc drivers_of {net} {
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  concat $drivers [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
}

# Stop with a failed summary when the check cannot run
proc give_up {text} {
  puts "spares: FAIL, $text"
  exit 1
}

# Print a progress line with the time taken so far
proc progress {text} {
  puts [format "%s (%.1f s)" $text [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Return the output pin that drives a net, or ""
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through cells whose master matches pattern to what
# drives it: {port NAME "" INVERTED}, {pin INSTANCE PIN INVERTED} or
# {none NET "" INVERTED}, INVERTED 1 after an odd count of inverters
proc source_of {net pattern} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [$net getName] "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {![regexp $pattern $master] || [llength $inputs] != 1} {
      return [list pin $inst [[$driver getMTerm] getName] $inverted]
    }
    if {[string match *INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [lindex $inputs 0]
  }
  return [list none [$net getName] "" $inverted]
}

# Name what source_of found
proc source_name {from} {
  lassign $from kind element pin inverted
  set name [expr {$kind eq "pin" ? "[$element getName]/$pin" : $element}]
  expr {$inverted ? "$name inverted" : $name}
}

# Return the next chain element behind a net, through buffers and
# inverters: {SI flop}, {D latch}, {port name} or {}. As in the floorplan
# check, a port counts only once the whole tree holds no scan pin.
proc chain_next {net} {
  set queue [list $net]
  set ports {}
  set seen 0
  while {[llength $queue] && [incr seen] < 10000} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list SI $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list D $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# Follow a chain from a net to where it ends: {flops port}
proc trace_chain {net} {
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [chain_next $net] kind element
    if {$kind eq "SI"} {
      lappend flops [$element getName]
      set net [[$element findITerm QN] getNet]
      if {$net eq "NULL"} {
        return [list $flops ""]
      }
    } elseif {$kind eq "D"} {
      set net [[$element findITerm Q] getNet]
      if {$net eq "NULL"} {
        return [list $flops ""]
      }
    } else {
      return [list $flops $element]
    }
  }
  return [list $flops ""]
}

# Return the worst distance from a standard cell's centre to the nearest
# of groups, its cell, and the cells beyond the plan's distance, on a grid
# of buckets as wide as the distance
proc reach {groups} {
  global plan distance places
  set buckets [dict create]
  set centres {}
  foreach group $groups {
    lassign [dict get $plan $group] x y
    dict lappend buckets "[expr {int(floor($x / $distance))}] [expr {int(floor($y / $distance))}]" $x $y
    lappend centres $x $y
  }
  set far {}
  set worst 0.0
  set worst_cell ""
  foreach {name x y} $places {
    set column [expr {int(floor($x / $distance))}]
    set row [expr {int(floor($y / $distance))}]
    set nearest Inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $buckets $key]} {
          foreach {gx gy} [dict get $buckets $key] {
            set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
          }
        }
      }
    }

    # Beyond the distance the neighbouring buckets may miss the nearest group
    if {$nearest > $distance} {
      foreach {gx gy} $centres {
        set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
      }
      lappend far [list $nearest $name $x $y]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set far [lmap cell [lsort -real -decreasing -index 0 $far] {
    lassign $cell nearest name x y
    format "%s %.2f um at %.1f %.1f" $name $nearest $x $y
  }]
  list $worst $worst_cell $far
}

# Return the centre of a database box in um
proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Read the plan
set plan_path $::env(CHECK_SPARES)
if {![file readable $plan_path]} {
  give_up "no plan of groups at $plan_path"
}
set channel [open $plan_path]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![regexp {^# spare groups ([0-9]+), distance ([0-9.]+) um$} [lindex $lines 0] -> planned distance]} {
  give_up "$plan_path starts without its header line"
}
set plan [dict create]
foreach line [lrange $lines 1 end] {
  if {![regexp {^(spare_g[0-9]{3}) (-?[0-9]+\.?[0-9]*) (-?[0-9]+\.?[0-9]*)$} [string trim $line] -> group x y]} {
    give_up "unparsed line in $plan_path: $line"
  }
  if {[dict exists $plan $group]} {
    give_up "$group twice in $plan_path"
  }
  dict set plan $group [list $x $y]
}
if {$distance <= 0} {
  give_up "distance $distance um in $plan_path"
}

# Read the list of used cells, if the layout is a changed one
set using [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""}]
set used [dict create]
if {$using} {
  set used_path $::env(CHECK_SPARES_USED)
  if {![file readable $used_path]} {
    give_up "no list of used cells at $used_path"
  }
  set channel [open $used_path]
  set used_lines [split [read $channel] \n]
  close $channel
  foreach line $used_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set pins [dict create]
    foreach pair [lrange $fields 4 end] {
      if {![regexp {^([A-Za-z0-9_]+)=(.+)$} $pair -> pin net] || [dict exists $pins $pin]} {
        give_up "unparsed line in $used_path: $line"
      }
      dict set pins $pin [string map {\\ {}} $net]
    }
    lassign $fields name group role master
    if {[dict size $pins] == 0 || ![regexp {^spare_g[0-9]{3}$} $group]} {
      give_up "unparsed line in $used_path: $line"
    }
    if {[dict exists $used $name]} {
      give_up "$name twice in $used_path"
    }
    dict set used $name [list $group $role $master $pins]
  }
}

set roles [dict keys $spare_cells]
set role_count [llength $roles]
puts "check spares: [$block getName], [file tail $::env(CHECK_DEF)], plan [file tail $plan_path][expr {$using ? ", used [file tail $used_path]" : ""}]"
verdict [expr {[dict size $plan] == $planned && $planned > 0}] \
  "plan lists [dict size $plan] groups of $role_count cells, header $planned, distance $distance um"

# Collect the spare cells by group and role
set members [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name]} {
    continue
  }
  if {[regexp {^(spare_g[0-9]{3})_(.+)$} $name -> group role] && [dict exists $plan $group] && $role in $roles} {
    dict set members $group $role $inst
  } else {
    lappend strays $name
  }
}

# Match the used list to the plan and the layout. Only logic cells can be
# held to a patch net or a tie, so a used flop or tie cell fails.
set in_use [dict create]
if {$using} {
  set wrong_entries {}
  dict for {name entry} $used {
    lassign $entry group role master pins
    if {$name ne "${group}_$role" || ![dict exists $plan $group] || $role ni $roles} {
      lappend wrong_entries "$name as $group $role is no cell of the plan"
      continue
    }
    if {$role in {tiehi tielo} || [string match flop* $role]} {
      lappend wrong_entries "$name is a $role, not a logic cell"
      continue
    }
    if {![dict exists $members $group $role]} {
      lappend wrong_entries "$name not in the layout"
      continue
    }
    set actual [[dict get $members $group $role] getMaster]
    if {$master ne [dict get $spare_cells $role] || $master ne [$actual getName]} {
      lappend wrong_entries "$name listed as $master, is [$actual getName]"
      continue
    }
    set unknown [lmap pin [dict keys $pins] {
      set mterm [$actual findMTerm $pin]
      expr {$mterm ne "NULL" && [$mterm getSigType] eq "SIGNAL" ? [continue] : $pin}
    }]
    if {[llength $unknown]} {
      lappend wrong_entries "$name lists [join $unknown { }], no signal pin of $master"
      continue
    }
    dict set in_use $name $pins
  }
  set used_groups [lsort -unique [lmap {name entry} $used {lindex $entry 0}]]
  set groups_named [expr {[llength $used_groups] == 1 ? "1 group" : "[llength $used_groups] groups"}]
  verdict_list "used list of [dict size $used] cells in $groups_named, each a logic cell of the plan" $wrong_entries
}

# Check each group: every cell there with its master, fixed, abutted in
# one row at the plan's centre
progress "groups"
set missing {}
set wrong_masters {}
set loose {}
set misplaced {}
set full {}
dict for {group place} $plan {
  set cells [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
  set absent [lmap role $roles {expr {[dict exists $cells $role] ? [continue] : $role}}]
  if {[llength $absent]} {
    lappend missing "$group lacks [llength $absent] of $role_count ([join [lrange $absent 0 2] { }][expr {[llength $absent] > 3 ? { ...} : {}}])"
  }
  set good [expr {![llength $absent]}]

  set x1 Inf
  set x2 -Inf
  set y1 Inf
  set y2 -Inf
  set rows {}
  set width 0
  dict for {role inst} $cells {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_cells $role]} {
      lappend wrong_masters "[$inst getName] is $master"
      set good 0
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
      set good 0
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set y2 [expr {max($y2, [$box yMax])}]
    lappend rows [$box yMin]
    incr width [$box getDX]
  }

  if {![llength $absent]} {
    lassign $place plan_x plan_y
    set centre_x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set centre_y [expr {($y1 + $y2) / 2.0 / $dbu}]
    set one_row [expr {[llength [lsort -unique $rows]] == 1 && $x2 - $x1 == $width}]
    if {!$one_row} {
      lappend misplaced "$group not abutted in one row"
      set good 0
    } elseif {hypot($centre_x - $plan_x, $centre_y - $plan_y) > 0.01} {
      lappend misplaced [format "%s centre %.3f %.3f, plan %.3f %.3f" $group $centre_x $centre_y $plan_x $plan_y]
      set good 0
    }
  }
  if {$good} {
    lappend full $group
  }
}
set present [expr {[dict size $plan] - [llength $missing]}]
verdict_list "$present of [dict size $plan] planned groups with all $role_count cells" $missing
verdict_list "every spare cell of its role's master" $wrong_masters
verdict_list "every spare cell fixed" $loose
verdict_list "every group abutted in one row, centre within 0.01 um of the plan" $misplaced
verdict_list "no spare cell outside the plan" $strays

# Name the groups that the change took cells from
if {$using} {
  set partial [dict create]
  foreach name [dict keys $in_use] {
    regexp {^(spare_g[0-9]{3})_(.+)$} $name -> group role
    dict lappend partial $group $role
  }
  set named [lmap {group taken} $partial {expr {"$group ([join $taken { }])"}}]
  note "[dict size $partial] of [dict size $plan] groups no longer complete[expr {[llength $named] ? ": [join $named {, }]" : ""}]"
}

# Check the ties: each tie net driven by its own group's tie cell alone,
# inputs on the group's nets, at most 16 sinks a net, logic outputs open
progress "ties"
set bad_drivers {}
set untied {}
set crowded {}
set driven {}
set mislisted {}
set lifted {}
set most_sinks 0
dict for {group cells} $members {
  foreach {side role pin} {hi tiehi H lo tielo L} {
    set net [$block findNet ${group}_$side]
    if {$net eq "NULL"} {
      lappend bad_drivers "no net ${group}_$side"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    lappend drivers {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    if {$drivers ne [list ${group}_$role/$pin]} {
      lappend bad_drivers "${group}_$side driven by [expr {[llength $drivers] ? [join $drivers { }] : {nothing}}]"
    }
    set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set most_sinks [expr {max($most_sinks, $sinks)}]
    if {$sinks > 16} {
      lappend crowded "${group}_$side $sinks"
    }
  }

  dict for {role inst} $cells {
    if {$role in {tiehi tielo} || [string match flop* $role]} {
      continue
    }
    set side [expr {$role in $spare_tied_high ? "hi" : "lo"}]
    set name [$inst getName]

    # Hold a used cell's listed pins to their nets and the rest to the tie
    if {[dict exists $in_use $name]} {
      set pins [dict get $in_use $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set on [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
        if {[dict exists $pins $pin]} {
          set wanted [dict get $pins $pin]
          if {$on ne $wanted} {
            lappend mislisted "$name/$pin on $on, not $wanted"
          } elseif {[$iterm isInputSignal]} {
            if {![llength [drivers_of $net]]} {
              lappend mislisted "$name/$pin on $wanted, which nothing drives"
            }
          } else {
            set loads [llength [lmap sink [$net getITerms] {expr {[$sink isInputSignal] ? 1 : [continue]}}]]
            incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
            set others [lsearch -all -inline -not -exact [drivers_of $net] $name/$pin]
            if {$loads == 0} {
              lappend mislisted "$name/$pin drives $wanted, which has no load"
            }
            if {[llength $others]} {
              lappend mislisted "$wanted driven by $name/$pin and [join $others { }]"
            }
          }
        } elseif {[$iterm isInputSignal]} {
          if {$on ne "${group}_$side"} {
            lappend lifted "$name/$pin on $on, not ${group}_$side"
          }
        } elseif {[$iterm isOutputSignal]} {
          lappend mislisted "$name/$pin on $on, not on the list"
        }
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne "${group}_$side"} {
          lappend untied "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not ${group}_$side"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          lappend driven "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
}
set unused [expr {$using ? "of cells off the used list " : ""}]
verdict_list "tie nets driven by their own group's tie cell alone" $bad_drivers
verdict_list "logic inputs ${unused}tied: [join $spare_tied_high {, }] high, the rest low" $untied
verdict_list "tie nets with at most 16 sinks, $most_sinks on the largest" $crowded
verdict_list "logic outputs ${unused}open" $driven
if {$using} {
  verdict_list "listed pins of used cells on their nets, inputs driven, outputs loaded" $mislisted
  verdict_list "other inputs of used cells on their ties" $lifted
}

# Check the spare flops: D low, SE from scan_en and CLK from clk_core
# through their trees, scan input and output on chain elements
progress "scan flops"
set flops {}
dict for {group cells} $members {
  dict for {role inst} $cells {
    if {[string match flop* $role]} {
      lappend flops [list $group $inst]
    }
  }
}
set high_d {}
set enables {}
set clocks {}
set inputs {}
set outputs {}
foreach flop $flops {
  lassign $flop group inst
  set name [$inst getName]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
    lappend high_d "$name/D on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
  }

  set net [[$inst findITerm SE] getNet]
  set from [expr {$net eq "NULL" ? {none {no net} {} 0} : [source_of $net {^(BUF|INV|HB)}]}]
  if {$from ne {port scan_en {} 0}} {
    lappend enables "$name/SE from [source_name $from]"
  }

  set net [[$inst findITerm CLK] getNet]
  set from [expr {$net eq "NULL" ? {none {no net} {} 0} : [source_of $net {^(BUF|INV|HB)}]}]
  if {$from ne {port clk_core {} 0}} {
    lappend clocks "$name/CLK from [source_name $from]"
  }

  set net [[$inst findITerm SI] getNet]
  set from [expr {$net eq "NULL" ? {none {no net} {} 0} : [source_of $net {^(BUF|INV|HB)}]}]
  lassign $from kind element pin
  if {$kind eq "pin"} {
    set master [$element getMaster]
    set chained [expr {([string match SDF* [$master getName]] && $pin eq "QN")
      || ([string match DLL* [$master getName]] && $pin eq "Q") || ([$master isBlock] && [string match scan_* $pin])}]
  } else {
    set chained [expr {$kind eq "port" && [string match scan_* $element] && $element ne "scan_en"}]
  }
  if {!$chained} {
    lappend inputs "$name/SI from [source_name $from]"
  }

  set net [[$inst findITerm QN] getNet]
  lassign [expr {$net eq "NULL" ? {} : [chain_next $net]}] kind element
  if {$kind ni {SI D} && !($kind eq "port" && [string match scan_* $element])} {
    lappend outputs "$name/QN drives [expr {$kind eq {} ? {no chain element} : $element}]"
  }
}
verdict_list "[llength $flops] spare flops with D tied low" $high_d
verdict_list "spare flops' SE on scan_en, through buffers or inverter pairs" $enables
verdict_list "spare flops' CLK from the clk_core port, through buffers or inverter pairs" $clocks
verdict_list "spare flops' SI driven by a chain element" $inputs
verdict_list "spare flops' QN driving the next chain element" $outputs

# Trace the chains from every scan input, a port or a block's scan
# output, to a scan output port
progress "scan chains"
set heads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match scan_* [$bterm getName]] && [$bterm getName] ne "scan_en" && [$bterm getNet] ne "NULL"} {
    lappend heads [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match scan_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend heads [$iterm getNet]
      }
    }
  }
}
set on_chain [dict create]
set chains 0
set chained_flops 0
foreach net $heads {
  lassign [trace_chain $net] chain ended
  if {[llength $chain] && [string match scan_* $ended]} {
    incr chains
    incr chained_flops [llength $chain]
    foreach name $chain {
      dict set on_chain $name 1
    }
  }
}
set off_chain [lmap flop $flops {
  set name [[lindex $flop 1] getName]
  expr {[dict exists $on_chain $name] ? [continue] : $name}
}]
verdict_list "[expr {[llength $flops] - [llength $off_chain]}] of [llength $flops] spare flops on $chains chains\
  ($chained_flops flops) from [llength $heads] scan inputs to scan output ports" \
  [expr {$chains ? $off_chain : [concat "no chain traced" $off_chain]}]

# Measure each standard cell's distance to the nearest full group
progress "reach"
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [string match spare_g* [$inst getName]]} {
    continue
  }
  lappend places [string map {\\ {}} [$inst getName]] {*}[centre [$inst getBBox]]
}
set cells [expr {[llength $places] / 3}]
lassign [reach $full] worst worst_cell far
set over [llength $far]
verdict_list [format "%d standard cells within %.1f um of the centre of one of %d full groups, %d over, worst %.2f um at %s" \
  $cells $distance [llength $full] $over $worst [expr {$worst_cell eq {} ? {none} : $worst_cell}]] [expr {$cells ? $far : {"no standard cell"}}]

# Measure the same to the groups that the change left complete
if {$using} {
  set complete [lmap group $full {expr {[dict exists $partial $group] ? [continue] : $group}}]
  lassign [reach $complete] after_worst after_cell after_far
  note [format "reach of %d complete groups after the change: worst %.2f um at %s, %d cells over %.1f um" \
    [llength $complete] $after_worst [expr {$after_cell eq {} ? {none} : $after_cell}] [llength $after_far] $distance]
}

progress "done"
if {$faults} {
  puts "spares: FAIL, $faults items, [llength $full] of $planned groups full, $over cells over $distance um"
  exit 1
}
set summary [format "spares: PASS, %d groups, %d spare flops on chains, worst reach %.2f of %.1f um" $planned [llength $flops] $worst $distance]
if {$using} {
  append summary [format ", %d cells used, %.2f um to complete groups after the change" [dict size $in_use] $after_worst]
}
puts $summary
