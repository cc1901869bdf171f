# Layout steps of laypnr's own for the top's route stages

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
