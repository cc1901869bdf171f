# Scan chain stitch by location

# Each entry of scan_chains is {clock head output_port}, the head a scan
# input port or a block's scan output (INSTANCE/PIN). Lockup latches at a
# level's ports keep shift timing free of the skew between the levels.
# SDFH has only QN, so a chain inverts at every flop.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lockup_master [$db findMaster $scan_lockup_cell]
set band [expr {round($scan_band_height * $dbu)}]

# Group the scan flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan stitch: [$inst getName] is reached by [llength $clocks] clocks"
  }
  dict lappend flops_of [get_name [lindex $clocks 0]] $inst
}

# Return the place of a flop along the serpentine: its band, then x
# rising in even bands and falling in odd ones
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  expr {$row * 1000000000 + $x}
}

# Return the net on an instance pin, made if the pin has none
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each clock's chains
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]] {
  set chains [lsearch -all -inline -index 0 $scan_chains $clock]
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set keyed [lmap inst [dict get $flops_of $clock] {list [serpentine_key $inst $band] $inst}]
  set ordered [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set count [llength $ordered]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  set clock_net [[$block findBTerm [get_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]

  set index 0
  foreach chain $chains {
    lassign $chain clock_name in_port out_port
    set run [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    incr index

    # End no chain on a synchronizer's first stage, whose output may feed
    # nothing but its second stage: move such a flop to the chain's head
    for {set turn 0} {$turn < [llength $run] && [string match $sync_first_stage [string map {\\ {}} [[lindex $run end] getName]]]} {incr turn} {
      set run [linsert [lrange $run 0 end-1] 0 [lindex $run end]]
    }
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $out_port _] _]

    # Start behind a block's scan output, which ends on its own latch, or
    # add the lockup latch at the head
    set slash [string last / $in_port]
    if {$slash > 0} {
      set head_inst [$block findInst [string range $in_port 0 [expr {$slash - 1}]]]
      set previous [net_of $head_inst [string range $in_port [expr {$slash + 1}] end]]
      set head ""
    } else {
      set head [odb::dbInst_create $block $lockup_master scan_lockup_${label}_head]
      [$head findITerm CLK] connect $clock_net
      [$head findITerm D] connect [[$block findBTerm $in_port] getNet]
      set previous [odb::dbNet_create $block scan_${label}_head]
      [$head findITerm Q] connect $previous
    }

    # Thread the flops
    foreach inst $run {
      [$inst findITerm SI] connect $previous
      set previous [net_of $inst QN]
    }

    # Add the lockup latch at the tail and hand its output to the port
    set tail [odb::dbInst_create $block $lockup_master scan_lockup_${label}_tail]
    [$tail findITerm CLK] connect $clock_net
    [$tail findITerm D] connect $previous
    set out_term [$block findBTerm $out_port]
    set old_net [$out_term getNet]
    set out_net [odb::dbNet_create $block scan_${label}_tail]
    $out_term connect $out_net
    [$tail findITerm Q] connect $out_net

    # Drop the tie cell that drove the port in the RTL
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }

    # Put the latches where their ends are
    foreach {latch anchor} [list $head [lindex $run 0] $tail [lindex $run end]] {
      if {$latch eq ""} {
        continue
      }
      lassign [$anchor getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    puts "scan stitch: $in_port to $out_port, [llength $run] flops on $clock"
  }
}

# Join the latches to the supplies
global_connect
