# Layout steps of laypnr's own, for the functional ECO of release 1.2

# Open an incremental session on a routed design, ahead of the edits
proc open_edit_session {} {
  follow_edits
}

# Place the changed cells and route the changed nets, detailed routing and
# extraction included; returns overflow, violations and slacks as a dict
proc route_edits {} {
  return [follow_edits -detailed]
}
