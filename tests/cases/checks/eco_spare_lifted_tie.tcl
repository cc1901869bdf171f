# Lift a tied input of a used spare cell onto a patch net

source scripts/load_def.tcl

# Move the first unlisted input of a used cell onto the net of its first
# listed input
set channel [open $::env(CASE_USED)]
set lines [split [read $channel] \n]
close $channel
set lifted ""
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} {
    continue
  }
  set inst [$block findInst [lindex $fields 0]]
  set listed [lmap pair [lrange $fields 4 end] {lindex [split $pair =] 0}]
  set patch "NULL"
  foreach pin $listed {
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set patch [$iterm getNet]
      break
    }
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$patch ne "NULL" && [$iterm isInputSignal] && $pin ni $listed && [$iterm getNet] ne "NULL"} {
      set lifted "[$inst getName]/$pin from [[$iterm getNet] getName] to [$patch getName]"
      $iterm disconnect
      $iterm connect $patch
      break
    }
  }
  if {$lifted ne ""} {
    break
  }
}
if {$lifted eq ""} {
  error "eco spare case: no used cell in $::env(CASE_USED) with a tied input and a listed one"
}
puts "eco spare case: $lifted"

write_def $::env(CASE_DEF)
