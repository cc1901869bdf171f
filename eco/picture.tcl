# Konstanz-PDAF picture of the change in metal

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Leave the supply mesh out
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Draw the whole top, then the patch's nets over the area they span
save_image -resolution 0.8 $::env(FLOW_OUTPUT)
set channel [open $::env(ECO_PATCH_NETS) r]
set names [split [string trim [read $channel]] \n]
close $channel
set dbu [$block getDbUnitsPerMicron]

# Draw only the patch's wires in the detail, over the cells
foreach net [$block getNets] {
  if {[lsearch -exact $names [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set box {}
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    foreach value [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] index {0 1 2 3} {
      if {[llength $box] < 4} {
        lappend box $value
      } elseif {($index < 2 && $value < [lindex $box $index]) || ($index >= 2 && $value > [lindex $box $index])} {
        lset box $index $value
      }
    }
  }
}
set area [lmap value $box margin {-2 -2 2 2} {expr {$value / double($dbu) + $margin}}]
save_image -area $area -resolution 0.05 $::env(FLOW_DETAIL)
puts "picture: [file tail $::env(FLOW_OUTPUT)] and [file tail $::env(FLOW_DETAIL)] ([llength $names] patch nets over [format {%.0f x %.0f} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]] um) from [file tail $::env(FLOW_INPUT)]"
