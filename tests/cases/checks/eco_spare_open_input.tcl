# Open an input of a used spare cell

source scripts/load_def.tcl

# Disconnect the first listed input of the first used cell
set channel [open $::env(CASE_USED)]
set lines [split [read $channel] \n]
close $channel
set opened ""
foreach line $lines {
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string match #* [lindex $fields 0]]} {
    continue
  }
  set inst [$block findInst [lindex $fields 0]]
  foreach pair [lrange $fields 4 end] {
    set iterm [$inst findITerm [lindex [split $pair =] 0]]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set opened "[$inst getName]/[[$iterm getMTerm] getName] off [[$iterm getNet] getName]"
      $iterm disconnect
      break
    }
  }
  if {$opened ne ""} {
    break
  }
}
if {$opened eq ""} {
  error "eco spare case: no connected listed input in $::env(CASE_USED)"
}
puts "eco spare case: $opened, left open"

write_def $::env(CASE_DEF)
