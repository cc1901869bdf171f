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

# Move clock gates to their registers
# The placer leaves some gates tens of microns from their registers, whose
# branch then arrives over 100 ps late and fails hold on its scan inputs.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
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
puts "clock: $moved clock gates moved to their registers"

# Take the SRAMs off the clock
# The tree builder would balance them with the tiles on one macro tree;
# they get a tree of their own below.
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

# Build the trees of clk_core and clk_ring
# Registers and the tiles' clock pins, whose views carry their insertion
# delay, are balanced together.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Build the SRAMs' own tree from the clock port
# It starts at the root, so the SRAMs clock ahead of the registers, whose
# tree reaches the whole L, and their inputs meet hold without padding.
set root_term [$block findBTerm clk_core]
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
set sram_arrivals [lmap iterm $detached {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]
set lead [expr {$register_mean - [tcl::mathfunc::max {*}$sram_arrivals]}]
puts [format "clock: registers of clk_core at %.1f ps on average, SRAM clocks at %.1f to %.1f ps, %.1f ps ahead" \
  $register_mean [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $lead]
if {$lead < $sram_clock_lead} {
  puts "clock: the SRAMs lead by less than $sram_clock_lead ps"
}

# Repair setup, then hold with the margin between the levels
add_level_hold_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
check_placement

report_stage $output
save_stage $output
