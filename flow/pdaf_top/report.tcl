# Konstanz-PDAF stage report on routes

# Write the stage's timing summary beside its database on the parasitics
# in place, those of global routes or of extraction
proc report_routed_stage {path} {
  set report [file rootname $path].rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -group_path_count 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set summary [format "timing: setup worst slack %.2f ps, tns %.2f ps, hold worst slack %.2f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  puts $summary
  set channel [open $report a]
  puts $channel $summary
  close $channel
}

# Count the cells by kind for the run records
proc report_cell_counts {} {
  set hold 0
  set clock 0
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr all
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold
    } elseif {[string match clkbuf* $name] || [string match sram_clock* $name]} {
      incr clock
    }
  }
  puts "cells: $all placed, $clock clock buffers, $hold hold buffers"
}
