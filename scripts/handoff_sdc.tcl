# Hand-off constraints of one mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_sdc constraints/$level.sdc
set target $::env(HANDOFF_SDC)
set corners {SS FF}

# Read the final netlist and its parasitics at both corners
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner [string map [list _SS_ _${corner}_ _SS. _${corner}.] $lib]
  }
}
# Delivered blocks, whose own SDC tells which of their inputs stay free
set block_root [expr {[info exists ::env(HANDOFF_ROOT)] ? $::env(HANDOFF_ROOT) : ""}]
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]

# Find the clock gates' test enable pins, which the timer does not keep
set gate_test_pins {}
foreach lib $::env(HANDOFF_LIBS) {
  set channel [open $lib]
  if {[string match *.gz $lib]} { zlib push gunzip $channel }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
    if {[regexp {^\s*clock_gate_test_pin\s*:\s*true} $line]} { dict set gate_test_pins $cell $pin 1 }
  }
  close $channel
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner [string map [list _SS. _${corner}.] $::env(HANDOFF_SPEF)]
}
puts "handoff_sdc: $level, mode $mode, netlist and parasitics at [join $corners { and }]"

namespace eval handoff {
  variable objects {}
  variable lines {}
  variable used {}
  variable source [split [read [open $::source_sdc]] \n]
  variable helper_file {}

  # Remember the text that found each collection
  proc finder {command real args} {
    set found [$real {*}$args]
    if {[llength $found]} {
      set words [lmap word $args { if {$word eq "-quiet"} continue; set word }]
      dict set handoff::objects $found "\[[string trim "$command [join [lmap word $words { word $word }]]"]\]"
    }
    return $found
  }

  # Quote one argument, naming objects by what found them
  proc word {value} {
    variable objects
    if {[dict exists $objects $value]} {
      return [dict get $objects $value]
    }
    if {[llength $value] && [llength [lmap item $value { if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item]} continue; set item }]] == [llength $value]} {
      regexp {_p_(\w+)$} [lindex $value 0] -> kind
      set finder [dict get {Pin get_pins Port get_ports Clock get_clocks LibertyCell get_lib_cells} $kind]
      return "\[$finder [list {*}[lmap item $value { sta::get_full_name $item }]]\]"
    }
    return [list $value]
  }

  # The comments above a line of the source, up to the statement before it
  proc comments {line} {
    variable source
    variable used
    set found {}
    set index [expr {$line - 2}]
    while {$index >= 0 && ![dict exists $used $index]} {
      set text [string trim [lindex $source $index]]
      if {[string match #* $text]} {
        set found [linsert $found 0 $text]
        dict set used $index 1
      } elseif {[regexp {^\}\s*else} $text]} {
        # Step over the branches before, to the comments above their if
        set depth [expr {[string length [lindex $source $index]] - [string length [string trimleft [lindex $source $index]]]}]
        while {$index > 0} {
          incr index -1
          set raw [lindex $source $index]
          if {[string match "[string repeat { } $depth]if *" $raw]} break
        }
      } elseif {$text eq "" || [regexp {^(set |if )} $text]} {
      } else {
        break
      }
      incr index -1
    }
    return $found
  }

  # Loads of a port through buffers and inverters, as {pin cell cell_pin}
  proc port_loads {port} {
    set loads {}
    set nets [get_nets -quiet [get_full_name $port]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [real_get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        set lib_cell [lindex [real_get_lib_cells -quiet */$ref] 0]
        if {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
          foreach out [real_get_pins -of_objects $cell -filter "direction == output"] {
            lappend nets {*}[get_nets -quiet -of_objects $out]
          }
          continue
        }
        lappend loads [list [get_full_name $pin] $ref [get_property $pin lib_pin_name]]
      }
    }
    return $loads
  }

  # Count the clock-gate test enables and delivered block inputs that a
  # port drives, or return nothing where it drives other logic. A block's
  # input counts when that block's own SDC of the mode leaves it free.
  proc gate_test_only {port} {
    set gates 0
    set block_pins 0
    set other {}
    foreach load [port_loads $port] {
      lassign $load pin ref lib_pin
      if {[dict exists $::gate_test_pins $ref $lib_pin]} {
        incr gates
        continue
      }
      set block_sdc $::block_root/$ref/${ref}_$::mode.sdc
      if {$ref in $::blocks && [file readable $block_sdc]} {
        set channel [open $block_sdc]
        set held [lsearch -all -regexp [split [read $channel] \n] "^set_case_analysis .*\\m$lib_pin\\M"]
        close $channel
        if {![llength $held]} {
          dict set ::handoff::free_blocks $ref 1
          incr block_pins
          continue
        }
      }
      lappend other "$pin ($ref)"
    }
    if {$gates + $block_pins == 0} { return {} }
    if {[llength $other]} {
      puts "handoff_sdc: [get_full_name $port] keeps its constant, it also reaches [lindex $other 0]"
      return {}
    }
    return [list $gates $block_pins]
  }

  # In shift mode, leave out of a case analysis every port that drives
  # nothing but clock-gate test enables, and say why in the file
  proc release_gate_tests {arguments} {
    variable free_blocks {}
    set objects [lindex $arguments end]
    set held {}
    set released {}
    foreach object $objects {
      if {[regexp {_p_Port$} $object] && [llength [set counts [gate_test_only $object]]]} {
        lappend released [get_full_name $object]
        lassign $counts gates block_pins
        puts "handoff_sdc: [get_full_name $object] left free, it drives $gates clock-gate test enables and $block_pins block inputs left free there, nothing else"
      } else {
        lappend held $object
      }
    }
    if {![llength $released]} { return $arguments }
    set text "[join $released {, }] drives only the test enables (SE) of the clock gates"
    if {[dict size $free_blocks]} {
      append text ", here and inside each [join [dict keys $free_blocks] {, }], whose own shift SDC leaves it free as well"
    }
    append text ". It is left free here, although this mode holds it at 1. Held at 1,\
      the kit's clock-gate Liberty keeps only a falling arc from CLK to GCLK, so a timer\
      that reads it finds no rising edge behind a gate and leaves every register there\
      untimed. Left free, each gate passes both edges, as it does in silicon with its\
      test enable at 1, and every register is timed as sign-off times it. No other\
      logic sees this input."
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
      if {[string length "$line $word"] > 76} {
        emit $line
        set line "#"
      }
      append line " $word"
    }
    emit $line
    if {![llength $held]} { return {} }
    return [lreplace $arguments end end $held]
  }

  proc emit {text} {
    lappend handoff::lines $text
  }

  # Write a constraint as the timer holds it, with its comments above
  proc constraint {command real args} {
    set caller [info frame -1]
    if {[dict get $caller type] eq "source" && [file tail [dict get $caller file]] eq [file tail $::source_sdc]} {
      set above [comments [dict get $caller line]]
      if {[llength $above]} {
        emit ""
        foreach text $above { emit $text }
      }
      if {$command eq "set_case_analysis" && $::mode eq "shift"} {
        set args [release_gate_tests $args]
        if {![llength $args]} return
      }
      emit "$command [join [lmap word $args { word $word }]]"
    }
    uplevel 1 [list $real {*}$args]
  }

  # Source the clock arrival helper, and state its choice as a comment
  proc sourced {real args} {
    set file [lindex $args end]
    set caller [info frame -1]
    set above {}
    if {[dict get $caller type] eq "source" && [file tail [dict get $caller file]] eq [file tail $::source_sdc]} {
      set above [comments [dict get $caller line]]
    }
    set result [uplevel 1 [list $real {*}$args]]
    if {[info commands ::at_mean_arrival] ne "" && [info commands ::handoff::real_at_mean_arrival] eq ""} {
      variable helper_file $file
      rename ::at_mean_arrival ::handoff::real_at_mean_arrival
      proc ::at_mean_arrival {clock} { handoff::arrival $clock }
      emit ""
      foreach text $above { emit $text }
      emit "# Port budgets count from the mean clock arrival at the registers. Each"
      emit "# delay below therefore names a reference pin, the clock pin of the"
      emit "# register nearest that mean at both corners, and the timer adds the"
      emit "# clock's arrival there at the corner it times."
    }
    return $result
  }

  proc arrival {clock} {
    set words [real_at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "handoff_sdc: no clock tree reaches the registers of $clock"
    }
    set pin [lindex $words $at+1]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set text [join [lmap {corner seconds} $times { format "%s %.1f ps" $corner [expr {$seconds * 1e12}] }] ", "]
    emit "# $clock: [sta::get_full_name $pin] ($text)"
    return $words
  }
}

# Wrap the finders and the constraints of the source. The timer's own
# file and line lookup fails on the wrappers' frames, so it is replaced.
proc ::sta::sdc_filename {} { return $::source_sdc }
proc ::sta::sdc_file_line {} { return 1 }
foreach command {get_ports get_pins get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  rename ::$command ::handoff::real_$command
  interp alias {} ::$command {} ::handoff::finder $command ::handoff::real_$command
}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                 set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing
                 set_driving_cell set_load set_input_delay set_output_delay set_max_transition set_max_fanout} {
  rename ::$command ::handoff::real_$command
  interp alias {} ::$command {} ::handoff::constraint $command ::handoff::real_$command
}
rename ::source ::handoff::real_source
interp alias {} ::source {} ::handoff::sourced ::handoff::real_source

# Read the source in the mode, behind the clock tree
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
unset -nocomplain ::env(SDC_NO_DRIVER)
if {[catch {::handoff::real_source $source_sdc} message]} {
  puts "handoff_sdc: FAIL, $message"
  puts $::errorInfo
  exit 1
}
if {$::handoff::helper_file eq ""} {
  puts "handoff_sdc: FAIL, $source_sdc sources no clock arrival helper"
  exit 1
}

# Write the file
set title [lindex $::handoff::source 0]
set channel [open $target w]
puts $channel "$title, mode $mode"
puts $channel "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the final"
puts $channel "# layout's netlist and parasitics; edit the source, not this file."
puts $channel "# Times in ps, capacitances in fF."
puts $channel [join $::handoff::lines \n]
close $channel
puts "handoff_sdc: [file tail $target], [llength [lsearch -all -regexp $::handoff::lines {^[a-z]}]] constraints"
