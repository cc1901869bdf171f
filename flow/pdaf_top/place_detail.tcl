# Konstanz-PDAF detailed placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

detailed_placement

# Mend what legalization cost, then legalize the few cells that moved
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage $output
save_stage $output
