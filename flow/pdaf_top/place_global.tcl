# Konstanz-PDAF global placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

global_placement -timing_driven -density $place_density

# Continue each tile's chains through the top's own scan flops
set scan_chains {}
set last_tile ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master
      && [regexp $tile_index_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    foreach chain {0 1} {
      lappend scan_chains [list clk_core "[$inst getName]/scan_core_out\[$chain\]" "scan_core_out\[[expr {2 * $index + $chain}]\]"]
    }
    if {$index == 7} {
      set last_tile [$inst getName]
    }
  }
}
lappend scan_chains [list clk_ring $last_tile/scan_ring_out scan_ring_out]
source flow/common/scan_stitch.tcl

# Move each chain's tail latch to its output port
# The latch passes data half a period after the flops, so the way to the
# west edge is better taken ahead of it, where the shift has a whole period.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_*_tail [$inst getName]]} {
    continue
  }
  set port [lindex [[[$inst findITerm Q] getNet] getBTerms] 0]
  set pin_box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  $inst setLocation $x $y
}
puts "place global: tail latches moved to their output ports"

save_stage $output
