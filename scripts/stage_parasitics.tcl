# Parasitics of a stage

# Stands in for sign-off's extraction while a level has none: extracted
# from the wires once detailed routing is done, else estimated from the
# global routes or the placement. Flat timing reads the SPEF written here
# like sign-off's.
source flow/common/open.tcl

set spef $::env(SPEF_OUTPUT)
set stage [file tail $::env(FLOW_INPUT)]
file mkdir [file dirname $spef]
puts "stage parasitics: $stage, [llength [get_nets *]] nets"

# Extraction or estimate, by the stage's name
switch -glob $stage {
  *route_detail* - *final* {
    puts "stage parasitics: extracted from the routed wires"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  *route_global* {
    puts "stage parasitics: estimated from the global routes"
    estimate_parasitics -global_routing -spef_file $spef
  }
  default {
    puts "stage parasitics: estimated from the placement"
    estimate_parasitics -placement -spef_file $spef
  }
}

if {![file exists $spef] || [file size $spef] == 0} {
  puts "stage parasitics: FAIL, no SPEF written to $spef"
  exit 1
}
puts "stage parasitics: PASS, $spef, [file size $spef] bytes"
