# Correlator tile detailed route

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl
source flow/pdaf_tile/report.tcl

# Route on the global routes' guides
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report [file rootname $output]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "route: $markers router violations left"

# Save before extraction, which drops the router's patches
save_stage $output

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
report_routed_stage $output
