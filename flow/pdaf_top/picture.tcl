# Konstanz-PDAF layout picture

# Read the routed top as DEF, since OpenROAD draws it and can't read the
# layout database
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Leave the supply mesh out, which would cover everything else
set block [ord::get_db_block]
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.8 $::env(FLOW_OUTPUT)
puts "picture: [file tail $::env(FLOW_OUTPUT)] from [file tail $::env(FLOW_INPUT)]"
