# Konstanz-PDAF timing ECO on the routed design

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
add_level_hold_margin

# Time on extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform/rcx_patterns.rules
puts [format "eco: before, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair with the hold margin of the tree, route the touched nets and
# extract again, round by round
repair_on_extraction $hold_repair_margin
puts "eco: wiring faults [wiring_faults]"

# Save before the last extraction, which drops the router's patches
save_stage $output
extract_for_timing $platform/rcx_patterns.rules
puts [format "eco: after, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_cell_counts
report_routed_stage $output
