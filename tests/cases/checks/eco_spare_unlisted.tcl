# Leave a used spare cell off the list

set channel [open $::env(CASE_USED)]
set lines [split [read $channel] \n]
close $channel

# Drop the first used cell's line
set kept {}
set dropped ""
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {$dropped eq "" && [llength $fields] && ![string match #* [lindex $fields 0]]} {
    set dropped [lindex $fields 0]
    continue
  }
  lappend kept $line
}
if {$dropped eq ""} {
  error "eco spare case: no used cell in $::env(CASE_USED)"
}
set channel [open $::env(CASE_BAD_USED) w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "eco spare case: $dropped left off the list"
