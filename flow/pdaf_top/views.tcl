# Konstanz-PDAF hand-off views

# Read the constraints as behind the tree, without the port driver, which
# would else count into every arc of the timing model
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/pdaf_top/setup.tcl
source tools/layout_steps.tcl

# Take this corner's parasitics from OpenROAD's extraction of the final
# DEF (flow/pdaf_tile/extract.tcl), as sign-off extracts it, where
# VIEWS_SPEF names it; else extract them here
set spef [file rootname $output].spef
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  if {[file normalize $::env(VIEWS_SPEF)] ne [file normalize $spef]} {
    file copy -force $::env(VIEWS_SPEF) $spef
  }
  read_spef $spef
  puts "views: [file tail $spef] from OpenROAD's extraction of [file rootname [file tail $::env(FLOW_INPUT)]].def"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract_for_timing $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: [file tail $spef] from [file tail $::env(FLOW_INPUT)]"
}

# Write the abstract and the netlist once, the timing model at each corner
if {$::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
  write_verilog [file rootname $::env(FLOW_LEF)].v
  puts "views: [file tail $::env(FLOW_LEF)] and the netlist from [file tail $::env(FLOW_INPUT)]"
}
write_timing_model -library_name pdaf_top_$corner -cell_name pdaf_top $output
puts "views: [file tail $output] from [file tail $::env(FLOW_INPUT)]"
