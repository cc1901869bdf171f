# Correlator tile global route

# Read the constraints as behind the tree, so that clocks are propagated
# and the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl
source flow/pdaf_tile/report.tcl

# Route on the signal layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set congestion [file rootname $output]_congestion.rpt
global_route -congestion_report_file $congestion
# global_route stops with an error on overflow, as it is not allowed here
puts "route: global route without overflow"

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_repair_margin

# Legalize the new cells and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# Report and save
estimate_parasitics -global_routing
report_routed_stage $output
save_stage $output
