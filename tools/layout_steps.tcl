# Layout steps of laypnr's own, for the route stages of both levels

# Extract the routed wires for the timer, with the platform's rules
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing
}

# Even out the standing clock trees on the parasitics in place
proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# Repair timing on extracted parasitics, route and extract again, round by
# round, undoing rounds that lose
proc repair_on_extraction {hold_margin} {
  repair_routed_timing -hold_margin $hold_margin
}

# Return the count of opens, dead ends and rings in the wiring
proc wiring_faults {} {
  check_wiring
}
