# Steps of laypnr's own for small edits of a routed design, for the top's
# timing ECO

# Open a session of small edits on a routed design, before the edits
proc begin_edits {} {
  follow_edits
}

# Place the edited cells, route the nets that changed and extract again;
# returns the tool's dict of overflow, violations, setup and hold. The
# optional words go to the detailed router.
proc route_edits {{route_args {}}} {
  if {$route_args eq ""} {
    follow_edits -detailed
  } else {
    follow_edits -detailed -route_args $route_args
  }
}

# Close the session of small edits
proc end_edits {} {
  global_route -end_incremental
}
