# Konstanz-PDAF fill and final database

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
add_level_hold_margin

# Fill every row; the taps stay
filler_placement $filler_cells
global_connect
check_placement
puts "final: [llength [get_cells FILLER_*]] filler cells"
puts "final: wiring faults [wiring_faults]"

# Save before extraction, which drops the router's patches
save_stage $output

# Time on extracted parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_for_timing $platform/rcx_patterns.rules
report_cell_counts
report_routed_stage $output
