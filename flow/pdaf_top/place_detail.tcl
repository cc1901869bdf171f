# Konstanz-PDAF detailed placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

detailed_placement
check_placement

report_stage $output
save_stage $output
