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

# Return the clock buffers that drive other clock buffers, not registers
proc branch_buffers {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set drives_buffers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match clkbuf* [[$load getInst] getName]]} {
        set drives_buffers 1
      }
    }
    if {$drives_buffers} {
      lappend branches [list $inst $net]
    }
  }
  return $branches
}

# Hang each SRAM on the nearest branch of the core tree, a level above the
# leaves, so its clock comes early and the paths into it gain hold slack;
# the paths into the SRAMs have setup to spare
set core_branches {}
foreach branch [branch_buffers] {
  lassign $branch inst net
  if {[llength [get_property [get_pins [$inst getName]/A] clocks]] && [get_name [lindex [get_property [get_pins [$inst getName]/A] clocks] 0]] eq "clk_core"} {
    lappend core_branches $branch
  }
}
if {![llength $core_branches]} {
  error "clock: the core tree has no branch buffer"
}
foreach iterm $detached {
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set best 1e18
  foreach branch $core_branches {
    lassign [[lindex $branch 0] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $branch
    }
  }
  $iterm connect [lindex $nearest 1]
}
puts "clock: SRAM clock pins on [llength $core_branches] branch nets of clk_core"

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
