# Simulation netlist of a final layout

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Drop fill, tap and decap instances, which have no logic
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}

# Write the netlist without saving the database
write_verilog $::env(HANDOFF_NETLIST)
puts "netlist: [file tail $::env(HANDOFF_NETLIST)], [tcl::mathop::+ 0 {*}[dict values $removed]] physical-only instances left out ([join [lsort [dict keys $removed]] {, }])"
