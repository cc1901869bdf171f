# Correlator tile detailed placement

source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl

detailed_placement
check_placement

report_stage $output
save_stage $output
