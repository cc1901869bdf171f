# Konstanz-PDAF detailed route

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source flow/pdaf_top/report.tcl
source tools/layout_steps.tcl
add_level_hold_margin

# Route on the global routes' guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report [file rootname $output]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
puts "route: wiring faults [wiring_faults]"

# Save before extraction, which drops the router's patches
save_stage $output

# Time on extracted parasitics
extract_for_timing $platform/rcx_patterns.rules
report_routed_stage $output
