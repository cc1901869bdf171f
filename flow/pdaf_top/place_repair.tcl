# Konstanz-PDAF repair after global placement

source flow/common/open.tcl
source flow/pdaf_top/setup.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

report_stage $output
save_stage $output
