# Correlator tile views for the top

# Read the constraints as behind the tree, which the database holds
set ::clock_tree_built 1
source flow/common/open.tcl

# Extract the routed wires and write this corner's parasitics. Where
# VIEWS_SPEF names a file (TILE_VIEWS_EXTRACTION=openrcx), it holds
# OpenROAD's extraction of the final DEF (extract.tcl), as sign-off
# extracts it, and the views' SPEF and Liberty come from that file.
set spef [file rootname $output].spef
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  if {[file normalize $::env(VIEWS_SPEF)] ne [file normalize $spef]} {
    file copy -force $::env(VIEWS_SPEF) $spef
  }
  read_spef $spef
  puts "views: [file tail $spef] from OpenROAD's extraction of [file rootname [file tail $::env(FLOW_INPUT)]].def"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "views: [file tail $spef] from [file tail $::env(FLOW_INPUT)]"
}

# Write the abstract and this corner's timing model. The SDC is read
# without the port driver, which would else count into every arc.
if {$::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
  puts "views: [file tail $::env(FLOW_LEF)] from [file tail $::env(FLOW_INPUT)]"
}
write_timing_model -library_name pdaf_tile_$corner -cell_name pdaf_tile $output
puts "views: [file tail $output] from [file tail $::env(FLOW_INPUT)]"
