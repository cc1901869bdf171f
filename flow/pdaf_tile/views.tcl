# Correlator tile views for the top

# Read the constraints as behind the tree, which the database holds
set ::clock_tree_built 1
source flow/common/open.tcl

# Extract the routed wires and write this corner's parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef
puts "views: [file tail $spef] from [file tail $::env(FLOW_INPUT)]"

# Write the abstract and this corner's timing model. The SDC is read
# without the port driver, which would else count into every arc.
if {$::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
  puts "views: [file tail $::env(FLOW_LEF)] from [file tail $::env(FLOW_INPUT)]"
}
write_timing_model -library_name pdaf_tile_$corner -cell_name pdaf_tile $output
puts "views: [file tail $output] from [file tail $::env(FLOW_INPUT)]"
