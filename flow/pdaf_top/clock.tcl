# Konstanz-PDAF clock tree

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Return the centre of an instance's box, in database units
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the SRAMs' own clock gates
# Each SRAM clock pin is driven by a gate of its own in the SRAM wrapper,
# which passes the clock only in cycles with an access on that port.
set sram_gates {}
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $state_master]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clock_iterms $iterm
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "clock: [$inst getName] $pin is not driven by a clock gate"
    }
    lappend sram_gates [list $gate $iterm]
  }
}
puts "clock: [llength $sram_gates] SRAM clock pins, each behind a gate of its own"

# Put each SRAM gate beside its SRAM's clock pin, past the pin keep-out
# The gate drives the macro's 25 fF pin over a short wire, and stays out of
# the move of clock gates to their registers below.
set sram_gate_names {}
foreach pair $sram_gates {
  lassign $pair gate iterm
  lappend sram_gate_names [$gate getName]
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_width [[$gate getMaster] getWidth]
  set clearance [expr {round(($sram_halo + $sram_pin_keepout) * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $clearance - $gate_width}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  $gate setLocation $x $pin_y
}

# Move the other clock gates to their registers
# The placer leaves some gates tens of microns from their registers, whose
# branch then arrives over 100 ps late and fails hold on its scan inputs.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    $inst setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "clock: $moved clock gates moved to their registers, [llength $sram_gates] SRAM gates beside their SRAMs"

# Each SRAM gate must have stayed within reach of its pin
set far 0
foreach pair $sram_gates {
  lassign $pair gate iterm
  lassign [centre_of $gate] gate_x gate_y
  set pin_box [$iterm getBBox]
  set distance [expr {(abs($gate_x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($gate_y - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
  if {$distance > 15.0} {
    puts "clock: [$gate getName] is [format %.1f $distance] um from its SRAM's clock pin"
    incr far
  }
}
if {$far} {
  error "clock: $far SRAM gates more than 15 um from their SRAM's clock pins"
}

# Take the SRAM gates off the clock
# The tree builder would balance them with the tiles on one macro tree;
# they get a tree of their own below.
set detached {}
foreach pair $sram_gates {
  set iterm [[lindex $pair 0] findITerm CLK]
  if {[$iterm getNet] ne "NULL"} {
    lappend detached $iterm
    $iterm disconnect
  }
}
puts "clock: [llength $detached] SRAM gates taken off the tree"

# Build the trees of clk_core and clk_ring
# Registers and the tiles' clock pins, whose views carry their insertion
# delay, are balanced together.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $register_clock_max_skew

# Build the ring clock's tree again, balanced without regard to timing
# Its few registers lie far apart, from the ring node in the west arm to
# the reset leaves fenced in the spine. The builder spent up to 62 ps of
# skew on purpose on them, and a reset branch clocked early against a far
# leaf came out over the 30 ps that hold inside a level is held to. The
# ring's 10 ns period has no use for that skew.
clock_tree_synthesis -clk_nets [[[$block findBTerm clk_ring] getNet] getName] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -max_skew $ring_clock_max_skew -no_timing

# Put the leaves of fenced registers inside their fence
# The tree builder keeps its buffers out of the regions, whose groups they
# do not belong to, and so left the leaves of the spine's registers in the
# channels beside the fences, tens of microns from their registers. A leaf
# whose sinks all belong to one group joins it and moves to their centre,
# where legalization keeps it.
set fenced_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set groups {}
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      lappend groups [$sink getGroup]
      lassign [centre_of $sink] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set group [lindex $groups 0]
  if {$group eq "" || $group eq "NULL" || [llength [lsort -unique $groups]] > 1} {
    continue
  }
  $group addInst $inst
  set master [$inst getMaster]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  incr fenced_leaves
}
detailed_placement
puts "clock: $fenced_leaves leaf buffers moved into the fences of their registers"

# Delay the register tree's root behind the clock port
# Each SRAM gate adds its own delay to the SRAM clocks; these buffers add
# about as much ahead of every register and tile, so that the SRAMs keep
# their lead, which the hold of their inputs rests on.
set root_term [$block findBTerm clk_core]
set port_net [$root_term getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}
set net $port_net
set port_box [$root_term getBBox]
set index 0
foreach master $register_clock_delay {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] register_clock_delay_$index]
  set next [odb::dbNet_create $block register_clock_$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation [expr {[$port_box xMax] + $dbu}] [expr {[$port_box yMin] + ($index + 1) * round($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net $next
  incr index
}
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $net
}
puts "clock: [llength $register_clock_delay] buffers ahead of the register tree's [llength $register_roots] roots"

# Build the SRAMs' own tree from the clock port
# It starts at the root, so the SRAMs clock ahead of the registers, whose
# tree reaches the whole L, and their inputs meet hold without padding.
# It reaches the SRAM gates' clock pins; each gate's output, a short wire
# to one SRAM pin, gets no tree.
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
[$sram_root findITerm A] connect [$root_term getNet]
[$sram_root findITerm Y] connect $sram_net
foreach iterm $detached {
  $iterm connect $sram_net
}
set port_box [$root_term getBBox]
$sram_root setLocation [expr {[$port_box xMax] + $dbu}] [$port_box yMin]
$sram_root setPlacementStatus PLACED
detailed_placement
clock_tree_synthesis -clk_nets sram_clock -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
global_connect

# Find each chain's flops, from its tail latch back to its head
# Buffers that repair put on the way count as wire.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chains {}
foreach tail [$block getInsts] {
  if {![string match scan_lockup_*_tail [$tail getName]]} {
    continue
  }
  set flops {}
  set net [[$tail findITerm D] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      break
    }
  }
  lappend chains [list $net $flops $tail]
}

# Order each chain by the net that clocks its flops
# Stitched by place before the tree, a chain crossed between leaves of the
# tree at most flops, and every crossing onto a later leaf failed hold in
# shift. The leaves keep the order in which the chain first met them.
set crossings_before 0
set crossings_after 0
foreach chain $chains {
  lassign $chain head flops tail
  set leaves {}
  set last ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$last ne "" && $leaf ne $last} {
      incr crossings_before
    }
    set last $leaf
    dict lappend leaves $leaf $inst
  }
  set ordered [concat {*}[dict values $leaves]]
  for {set turn 0} {$turn < [llength $ordered] && [string match $sync_first_stage [string map {\\ {}} [[lindex $ordered end] getName]]]} {incr turn} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  set previous $head
  set last ""
  foreach inst $ordered {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$last ne "" && $leaf ne $last} {
      incr crossings_after
    }
    set last $leaf
  }
  set input [$tail findITerm D]
  $input disconnect
  $input connect $previous
}

# Remove the buffers that drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]] && ![string match spare_g* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
      }
    }
  }
}
puts "clock: scan chains cross between clock leaves $crossings_before times before, $crossings_after after; $removed buffers removed"

# Time the trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report how far the SRAMs lead the registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDFH* [get_property $cell ref_name]] && [get_name [get_property $pin clocks]] eq "clk_core"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
set sram_arrivals [lmap iterm $sram_clock_iterms {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]
set lead [expr {$register_mean - [tcl::mathfunc::max {*}$sram_arrivals]}]
puts [format "clock: registers of clk_core at %.1f ps on average, SRAM clocks at %.1f to %.1f ps, %.1f ps ahead" \
  $register_mean [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $lead]

# Repair the restitched chains' wires, setup, then hold with the margin
# between the levels
add_level_hold_margin
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement

report_stage $output
save_stage $output
