# Damage a placed top for the stage check

source flow/common/open.tcl

set block [ord::get_db_block]

# Move the second bank SRAM onto the first
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
lassign [[lindex $banks 0] getLocation] x y
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation $x $y
[lindex $banks 1] setPlacementStatus FIRM
puts "break layout: [[lindex $banks 1] getName] moved onto [[lindex $banks 0] getName]"

# Cut the ground pin of one cell
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    puts "break layout: [$inst getName]/VSS cut"
    break
  }
}

# Move one of tile 0's feeder registers out of its spine fence, to the
# north edge of the west arm
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match {g_tile?0?.u_feeder.row_left*} [string map {\\ {}} [$inst getName]]]} {
    $inst setLocation [expr {[$core xMin] + 10000}] [expr {[$core yMax] - 10000}]
    puts "break layout: [$inst getName] moved out of its fence"
    break
  }
}

write_db $output
write_def [file rootname $output].def
