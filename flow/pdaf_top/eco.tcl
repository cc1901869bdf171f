# Konstanz-PDAF timing ECO on the routed design

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/top_layout_steps.tcl
add_level_hold_margin

# Time on extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
puts [format "eco: before, setup worst slack %.2f ps, hold worst slack %.2f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair, route the touched nets and extract again, round by round
repair_on_extraction $eco_hold_margin
puts "eco: wiring faults [wiring_faults]"

# Save before the last extraction, which drops the router's patches
save_stage $output
extract_parasitics -for_timing
report_cell_counts
report_routed_stage $output
