# Konstanz-PDAF global route

# Read the constraints as behind the tree, so that clocks are propagated
# and the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
add_level_hold_margin

# Route on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion [file rootname $output]_congestion.rpt
global_route -congestion_report_file $congestion

# Even out the tree on global-route parasitics
# Routed round the tiles, the branches to the inner corner come out about
# 40 ps later than placement foretold, late for the pixel inputs' hold.
estimate_parasitics -global_routing
even_clock_trees $clock_max_skew
estimate_parasitics -global_routing

# Repair on global-route parasitics
repair_design
repair_timing -setup
# Pad only the ends that miss hold. The margin was kept at the tree, and
# the router's own padding of narrow passes took 1,000 buffers for 6 ps;
# a margin just under 0 leaves that out.
repair_timing -hold -hold_margin -0.1

# Legalize the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

estimate_parasitics -global_routing
report_cell_counts
report_routed_stage $output
save_stage $output
