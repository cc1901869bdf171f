# Correlator tile clock tree

source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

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
