# Konstanz-PDAF change in metal: no confidence from malformed groups

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
source tools/edit_steps.tcl
source flow/common/spares.tcl
add_level_hold_margin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop the stage with a reason
proc stop {text} {
  puts "change: FAIL, $text"
  exit 1
}

# Return the iterm INSTANCE/PIN, or stop
proc iterm_of {reference} {
  set split [string last / $reference]
  set name [string range $reference 0 [expr {$split - 1}]]
  set pin [string range $reference [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "no instance $name in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    stop "no pin $pin on $name"
  }
  return $iterm
}

# Return the centre of an instance in um
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Record every cell as released
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "change: [dict size $start_cells] cells in the released layout"

# Read the patch in the released netlist's names
set gates {}
set channel [open $::env(ECO_PATCH) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split [string trim $line]]
  set name [lindex $fields 0]
  set function [lindex $fields 1]
  set pins [dict create]
  foreach field [lrange $fields 2 end] {
    set equal [string first = $field]
    dict set pins [string range $field 0 [expr {$equal - 1}]] [string range $field [expr {$equal + 1}] end]
  }
  if {$function ne "nor2" || ![dict exists $pins A] || ![dict exists $pins B] || ![dict exists $pins replaces] || ![dict exists $pins moves]} {
    stop "cannot read patch line: $line"
  }
  lappend gates [list $name $function $pins]
}
close $channel
puts "change: [llength $gates] gates in the patch"

# Map each gate onto the layout: its input nets, the net it replaces and
# the pins that move. A moved pin that the layout feeds through repair
# buffers from the replaced net moves at the head of that chain, so the
# buffers stay in its path.
set mapped {}
foreach gate $gates {
  lassign $gate name function pins
  set input_a [[iterm_of [dict get $pins A]] getNet]
  set input_b [[iterm_of [dict get $pins B]] getNet]
  set old [[iterm_of [dict get $pins replaces]] getNet]
  set moves {}
  foreach reference [split [dict get $pins moves] ,] {
    set iterm [iterm_of $reference]
    set hops 0
    while {[$iterm getNet] ne $old} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [incr hops] > 8} {
        stop "$reference is not fed from [$old getName]"
      }
      set iterm [[$driver getInst] findITerm A]
    }
    lappend moves $iterm
  }
  lappend mapped [list $name $input_a $input_b $old $moves]
}

# Complete groups of the plan: every cell there, every logic input on the
# group's own tie and every output open
set groups {}
set channel [open $::env(ECO_SPARE_PLAN) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(spare_g\d+) ([0-9.]+) ([0-9.]+)$} $line -> group x y]} {
    set complete 1
    foreach {role master} $spare_cells {
      set inst [$block findInst ${group}_$role]
      if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] getName] ne $master} {
        set complete 0
        break
      }
      if {[string match flop* $role] || [string match tie* $role]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne ""} {
          set complete 0
        }
        if {[$iterm isInputSignal]} {
          set tie [expr {$role in $spare_tied_high ? "${group}_hi" : "${group}_lo"}]
          if {$net eq "NULL" || $net eq "" || [$net getName] ne $tie} {
            set complete 0
          }
        }
      }
    }
    if {$complete} {
      lappend groups [list $group $x $y]
    }
  }
}
close $channel
puts "change: [llength $groups] complete spare groups"
if {[llength $groups] == 0} {
  stop "no complete spare group in [file tail $::env(ECO_SPARE_PLAN)]"
}

# Spare cells that serve as a NOR2, in order of use: the NOR2, then the
# OAI22 whose B inputs stay on the tie-high
set nor_roles {nor2 {A B} oai22 {A1 A2}}

# Choose for each gate the nearest complete group with a free NOR2 to the
# centre of its loads and the confidence register that feeds it
set taken [dict create]
set choices {}
foreach gate $mapped {
  lassign $gate name input_a input_b old moves
  set points {}
  foreach iterm $moves {
    lappend points [centre [$iterm getInst]]
  }
  lappend points [centre [[$input_a getFirstOutput] getInst]]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach group [lsort -real -index 3 [lmap group $groups {list {*}$group [expr {hypot([lindex $group 1] - $x, [lindex $group 2] - $y)}]}]] {
    foreach {role input_pins} $nor_roles {
      set cell [lindex $group 0]_$role
      if {![dict exists $taken $cell]} {
        set best [list $cell $role $input_pins [lindex $group 0]]
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    stop "no free NOR2 left for $name"
  }
  dict set taken [lindex $best 0] $name
  lappend choices [list {*}$gate {*}$best]
}

# Where ECO_BUFFER_SHARED is 1, buffer each input net that the patch
# shares between gates behind a spare buffer of a complete group near its
# released driver (the nearest free one, or the next ones in turn with
# ECO_BUFFER_CHOICE), so that the driver keeps its released load and one
# buffer input. The malformed bit fans out to all eight gates in four
# groups up to 33 um apart; driven by its released INVx1 alone, eight of
# its pins reached 0.342 ns of slew at SS against 0.32 ns in sign-off's
# electrical check of the first 1.125 GHz layout (0.285 ns on the 1.2 GHz
# top, which needs no buffer).
set buffers {}
set shared [dict create]
foreach gate $mapped {
  foreach net [lrange $gate 1 2] {
    dict incr shared $net
  }
}
dict for {net count} $shared {
  if {$count < 2 || !$::env(ECO_BUFFER_SHARED)} {
    continue
  }
  lassign [centre [[$net getFirstOutput] getInst]] x y
  set best ""
  set skip $::env(ECO_BUFFER_CHOICE)
  foreach group [lsort -real -index 3 [lmap group $groups {list {*}$group [expr {hypot([lindex $group 1] - $x, [lindex $group 2] - $y)}]}]] {
    set cell [lindex $group 0]_buf
    if {![dict exists $taken $cell] && [incr skip -1] < 0} {
      set best [list $cell [lindex $group 0]]
      break
    }
  }
  if {$best eq ""} {
    stop "no free buffer left for [$net getName]"
  }
  dict set taken [lindex $best 0] [$net getName]
  lappend buffers [list $net {*}$best]
}

# Time the released layout on extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform/rcx_patterns.rules

# Worst setup slack at SS and hold slack at FF at each endpoint, in ps
proc endpoint_slacks {ends} {
  set result [dict create]
  foreach end $ends {
    set pin [get_pins $end]
    set setup [lindex [find_timing_paths -path_delay max -corner SS -to $pin -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -corner FF -to $pin -group_path_count 1] 0]
    dict set result $end [list \
      [expr {$setup eq "" ? "" : [$setup slack] * 1e12}] \
      [expr {$hold eq "" ? "" : [$hold slack] * 1e12}]]
  }
  return $result
}

# The changed paths: every register input in the fanout of the patch's
# inputs, the confidence registers' outputs and the malformed bit
set sources {}
foreach choice $choices {
  lassign $choice name input_a input_b
  foreach net [list $input_a $input_b] {
    set driver [$net getFirstOutput]
    lappend sources "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}
set watched [lsort -unique [lmap pin [get_fanout -from [get_pins [lsort -unique $sources]] -endpoints_only] {get_full_name $pin}]]
set before [endpoint_slacks $watched]
puts [format "change: before, setup worst slack %.2f ps, hold worst slack %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Take a print of every net's wiring, every code and value of its wire,
# to hold the nets that the patch does not touch. A print of length and
# counts alone missed a net whose via moved in the first 1.125 GHz layout
# with the buffer (sign-off's frozen counted 28 nets against 27).
proc wiring_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      dict set prints [$net getName] none
      continue
    }
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend print [$wire getOpcode $index] [$wire getData $index]
    }
    dict set prints [$net getName] $print
  }
  return $prints
}
set start_prints [wiring_prints]

# Connect each chosen cell in a session of small edits. Only the pins that
# the patch names leave their ties; the cell's other inputs stay tied.
begin_edits
set used [open $::env(ECO_SPARE_USED) w]
puts $used "# Spare cells used by the change in metal (generated by eco/top_confidence.tcl)"
puts $used "# INSTANCE GROUP ROLE MASTER PIN=NET..."
set patch_nets {}
set buffered [dict create]
foreach buffer $buffers {
  lassign $buffer net cell_name group
  set cell [$block findInst $cell_name]
  set tie [[$cell findITerm A] getNet]
  $cell setDoNotTouch 0
  $tie setDoNotTouch 0
  set iterm [$cell findITerm A]
  $iterm disconnect
  $iterm connect $net
  set new [odb::dbNet_create $block [$net getName]_eco]
  [$cell findITerm Y] connect $new
  dict set buffered $net $new
  lassign [centre [[$net getFirstOutput] getInst]] x y
  lassign [centre $cell] cx cy
  puts $used "$cell_name $group buf [[$cell getMaster] getName] A=[$net getName] Y=[$new getName]"
  puts "change: [$net getName] buffered on $cell_name into [$new getName], [format %.1f [expr {hypot($x - $cx, $y - $cy)}]] um from its driver"
  lappend patch_nets $net $new $tie
}
foreach choice $choices {
  lassign $choice name input_a input_b old moves cell_name role input_pins group
  if {[dict exists $buffered $input_a]} {
    set input_a [dict get $buffered $input_a]
  }
  if {[dict exists $buffered $input_b]} {
    set input_b [dict get $buffered $input_b]
  }
  set cell [$block findInst $cell_name]
  set tie [[[$cell findITerm [lindex $input_pins 0]] getNet] getName]
  $cell setDoNotTouch 0
  [$block findNet $tie] setDoNotTouch 0

  lassign $input_pins pin_a pin_b
  foreach {pin net} [list $pin_a $input_a $pin_b $input_b] {
    set iterm [$cell findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  # Where every load of the replaced net moves, the spare cell takes over
  # that net's driver pin instead, so the loads keep their wiring into the
  # pins and the released driver's output is left open
  set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[lsort $loads] eq [lsort $moves]} {
    set driver [$old getFirstOutput]
    $driver disconnect
    [$cell findITerm Y] connect $old
    set new $old
    set takeover "[[$driver getInst] getName]/[[$driver getMTerm] getName] left open"
  } else {
    set new [odb::dbNet_create $block $name]
    [$cell findITerm Y] connect $new
    foreach iterm $moves {
      $iterm disconnect
      $iterm connect $new
    }
    set takeover "new net"
  }

  set distances [lmap iterm $moves {
    lassign [centre [$iterm getInst]] x y
    lassign [centre $cell] cx cy
    format %.1f [expr {hypot($x - $cx, $y - $cy)}]
  }]
  puts $used "$cell_name $group $role [[$cell getMaster] getName] $pin_a=[$input_a getName] $pin_b=[$input_b getName] Y=[$new getName]"
  puts "change: $name on $cell_name ($role), inputs [$input_a getName] and [$input_b getName], output [$new getName] ($takeover), loads [join [lmap iterm $moves {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {, }] at $distances um"
  lappend patch_nets $input_a $input_b $old $new [$block findNet $tie]
}
close $used
set patch_nets [lsort -unique $patch_nets]
puts "change: patch nets [llength $patch_nets]: [join [lmap net $patch_nets {$net getName}] { }]"
set channel [open [file dirname $output]/patch_nets.txt w]
puts $channel [join [lmap net $patch_nets {$net getName}] \n]
close $channel

# Route the touched nets alone, with the router's seed of this try
set seed $::env(ECO_ROUTE_SEED)
set result [route_edits [list -or_seed $seed]]
end_edits
puts "change: routed with seed $seed, $result"
if {[dict exists $result violations] && [dict get $result violations] > 0} {
  stop "[dict get $result violations] routing violations left"
}

# Hold every other net's wiring. The router may move a neighbour's wire
# to make way at a pin; holding the other nets as not to be touched or
# routing them first did not stop it on the 1.2 GHz top, where the wire
# into an AO32's A2 moved those into its A3 and B2. Such a try ends with
# status 3, and the stage's rule tries the next seed on the released
# layout.
set patch_names [lmap net $patch_nets {$net getName}]
set moved {}
dict for {name print} [wiring_prints] {
  if {[lsearch -exact $patch_names $name] < 0 && (![dict exists $start_prints $name] || [dict get $start_prints $name] ne $print)} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  puts "change: seed $seed, buffer choice $::env(ECO_BUFFER_CHOICE), moved the wiring of [llength $moved] other nets: [join [lrange $moved 0 9] { }]"
  exit 3
}
puts "change: every other net's wiring held"

# Save the routed change before fill, for the layout checks
write_def [file dirname $output]/4_4_change.def

# Put back the fill that the edit session took out: no cell moved, so
# every gap and its fillers are as released
filler_placement $filler_cells
global_connect

# Keep the spare logic and ties from later edits, as placed
foreach choice $choices {
  [$block findInst [lindex $choice 5]] setDoNotTouch 1
}
foreach buffer $buffers {
  [$block findInst [lindex $buffer 1]] setDoNotTouch 1
}
foreach net $patch_nets {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Hold every cell to the released layout
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "change: cell $name added"
    incr faults
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "change: cell $name moved, resized or refixed"
    incr faults
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  puts "change: cell $name removed"
  incr faults
}
if {$faults} {
  stop "$faults cells differ from the released layout"
}
puts "change: no cell added, removed, moved or resized"
puts "change: wiring faults [wiring_faults]"

# Save before the last extraction, which drops the router's patches
save_stage $output

# Time the changed layout, the changed paths beside the released ones
extract_for_timing $platform/rcx_patterns.rules
set after [endpoint_slacks $watched]
set channel [open [file rootname $output]_paths.txt w]
puts $channel "# Changed paths: worst setup slack at SS and hold slack at FF, ps, before and after (generated by eco/top_confidence.tcl)"
puts $channel "# ENDPOINT SETUP_BEFORE SETUP_AFTER HOLD_BEFORE HOLD_AFTER"
foreach end $watched {
  lassign [dict get $before $end] setup_before hold_before
  lassign [dict get $after $end] setup_after hold_after
  puts $channel [format "%s %s %s %s %s" [string map {\\ ""} $end] \
    {*}[lmap value [list $setup_before $setup_after $hold_before $hold_after] {expr {$value eq "" ? "-" : [format %.1f $value]}}]]
}
close $channel
puts "change: [llength $watched] changed paths in [file tail [file rootname $output]_paths.txt]"
puts "change: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their load limit"
report_cell_counts
report_routed_stage $output
