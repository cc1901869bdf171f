# Take one spare group out of a placed tile

source scripts/load_def.tcl

# Remove the cells of group 7, keeping its tie nets
set group spare_g007
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 13} {
  error "remove spare group: $removed cells of $group found, not 13"
}
puts "remove spare group: $removed cells of $group taken out"

write_def $::env(CASE_DEF)
