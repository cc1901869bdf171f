# Scan flop swap

# Swap each plain flop for the scan twin of its size and flavour, which
# has QN alone too. swapMaster refuses the two added pins, so the instance
# is made anew under its own name. SI is joined later by the stitch.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no net scan_en"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan swap: no scan twin for $name"
    }
    set inst_name [$inst getName]
    $inst rename ${inst_name}__plain
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![string match DLLx1_* $name]} {
    lappend left "[$inst getName] ($name)"
  }
}

puts "scan swap: $swapped flops now scan flops"
if {[llength $left]} {
  error "scan swap: [llength $left] flops have no scan twin: [lrange $left 0 9]"
}
