# Estimated parasitics of a placed stage

# Stands in for extracted parasitics while a level has no routed layout;
# the flat timing script reads the SPEF written here like an extracted one
source flow/common/open.tcl

set spef $::env(SPEF_OUTPUT)
file mkdir [file dirname $spef]
puts "estimate spef: [file tail $::env(FLOW_INPUT)], [llength [get_nets *]] nets"
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "estimate spef: FAIL, no SPEF written to $spef"
  exit 1
}
puts "estimate spef: PASS, $spef, [file size $spef] bytes"
