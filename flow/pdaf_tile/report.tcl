# Correlator tile stage report on routes

# Write the stage's timing summary beside its database, as report_stage
# does, but on the parasitics already in place: those of global routes or
# of extraction, which report_stage would replace by placement estimates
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
