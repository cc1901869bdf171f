# Correlator tile fill and final database

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_tile/setup.tcl
source flow/pdaf_tile/report.tcl

# Fill every row; the taps stay
filler_placement $filler_cells
global_connect
check_placement
set fillers [llength [get_cells FILLER_*]]
puts "final: $fillers filler cells"

# Save before extraction, which drops the router's patches
save_stage $output

# Time on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
report_routed_stage $output
