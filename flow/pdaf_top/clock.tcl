# Konstanz-PDAF clock tree

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock, so that the tree builder does
# not balance them with the tiles on one macro tree
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $state_master]} {
    continue
  }
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend detached $iterm
      $iterm disconnect
    }
  }
}
puts "clock: [llength $detached] SRAM clock pins taken off the tree"

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Return {net level} for every net of a clock tree, the root at level 0,
# counting the buffers, inverters and clock gates passed
proc tree_levels {root} {
  set levels [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $levels $next]} {
          dict set levels $next [expr {[dict get $levels $net] + 1}]
          lappend queue $next
        }
      }
    }
  }
  return $levels
}

# Return the deepest level at which a net of the tree drives registers
proc leaf_level {levels} {
  set deepest 0
  dict for {net level} $levels {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set deepest [expr {max($deepest, $level)}]
        break
      }
    }
  }
  return $deepest
}

# Hang each SRAM, through a buffer of its own, on the nearest net two
# levels above the core tree's leaves, so its clock comes about one stage
# early and the paths into it gain hold slack; the paths into the SRAMs
# have setup to spare. The buffer keeps the SRAM's 25 fF clock pin off the
# branch, whose other registers would else clock late.
set core_levels [tree_levels [[$block findBTerm clk_core] getNet]]
set hook_level [expr {[leaf_level $core_levels] - 2}]
set hooks {}
dict for {net level} $core_levels {
  if {$level == $hook_level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend hooks [list $net {*}[[$iterm getInst] getLocation]]
      }
    }
  }
}
if {![llength $hooks]} {
  error "clock: the core tree has no net at level $hook_level"
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set count 0
foreach inst [lsort -unique [lmap iterm $detached {$iterm getInst}]] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach hook $hooks {
    lassign $hook net hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
  set sram_net [odb::dbNet_create $block sram_clock_$count]
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $sram_net
  foreach iterm $detached {
    if {[$iterm getInst] eq $inst} {
      $iterm connect $sram_net
    }
  }
  $buffer setLocation [expr {[$box xMin] < $x ? [$box xMin] : $x}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "clock: $count SRAMs on own buffers from level $hook_level of [leaf_level $core_levels] in clk_core"

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement

report_stage $output
save_stage $output
