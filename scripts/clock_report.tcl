# Clock insertion delay and skew

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(CLOCK_THREADS)
puts "clock report: mode $mode, corner $corner"

# Return PATH, or fail when it is missing or empty
proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "clock report: FAIL, $path is missing or empty"
    exit 1
  }
  return $path
}

# Read the tile's port budgets in ps from the block of its sign-off
# settings that names every port
set tile_config [need $::env(CLOCK_TILE_CONFIG)]
set file [open $tile_config]
set block ""
set budgets [dict create]
foreach line [split [read $file] \n] {
  if {[string index $line 0] eq "\["} {
    set block $line
  } elseif {$block eq {[[timing.port]]} && [string trim $line] eq {name = "*"}} {
    set block every_port
  } elseif {$block eq "every_port" && [regexp {^(input|output)_ns = \[(\S+), (\S+)\]} $line -> side least largest]} {
    dict set budgets ${side}_min [expr {1000 * $least}]
    dict set budgets ${side}_max [expr {1000 * $largest}]
  }
}
close $file
if {[dict size $budgets] != 4} {
  puts "clock report: FAIL, $tile_config gives no input_ns and output_ns for every port"
  exit 1
}

# Collect the limits in ps. CLOCK_LIMITS may name a file of "name value"
# lines that replaces some of them.
set limits [dict create \
  setup_skew 27 \
  hold_skew 30 \
  {*}$budgets \
  sram_lead_min 28 \
  sram_lead_max 188]
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  set file [open [need $::env(CLOCK_LIMITS)]]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![dict exists $limits [lindex $line 0]] || ![string is double [lindex $line 1]]} {
      puts "clock report: FAIL, $::env(CLOCK_LIMITS) has a line that is no limit: $line"
      exit 1
    }
    dict set limits {*}$line
  }
  close $file
}
puts "clock report: limits $limits"
set paths_per_group 2000

# Libraries of the corner
set libdir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [need $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [need $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [need $libdir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
read_liberty [need $libdir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
read_liberty [need $libdir/fakeram_256x64.lib]
read_liberty [need $libdir/fakeregfile_128x64.lib]

set failures {}

# Record a figure against a limit: VALUE must not exceed LIMIT, or with
# SENSE "min" must not fall below it
proc judge {label value limit {sense max}} {
  global failures
  if {($sense eq "max" && $value > $limit + 0.01) || ($sense eq "min" && $value < $limit - 0.01)} {
    set verdict "over"
    if {$sense eq "min"} {
      set verdict "under"
    }
    lappend failures [format "%s %.1f ps %s %s ps" $label $value $verdict $limit]
  } else {
    set verdict ok
  }
  puts [format "clock report: %-52s %7.1f ps, limit %s %s ps, %s" $label $value [expr {$sense eq "max" ? "at most" : "at least"}] $limit $verdict]
}

# Late rise arrival at a clock pin, in ps; fails on a pin that no clock reaches
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    puts "clock report: FAIL, no clock arrives at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Least, mean and largest of VALUES
proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
}

# Print the insertion delay of a group of clock pins
proc report_insertion {label pins} {
  set values [lmap pin $pins {arrival $pin}]
  lassign [spread $values] least mean largest
  puts [format "clock report: %-52s %7.1f %7.1f %7.1f ps (least, mean, largest), %d pins" "$label insertion" $least $mean $largest [llength $pins]]
  return [list $least $mean $largest]
}

# Clock pins of the registers, clock gates and SRAMs under CELLS, by clock
proc clock_sinks {cells clock} {
  set sinks [dict create register {} gate {} sram {}]
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {$clocks eq "" || [lsearch [lmap c $clocks {get_name $c}] $clock] < 0} {
      continue
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref]} {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict lappend sinks gate $pin
      }
    } elseif {[string match fake* $ref]} {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        dict lappend sinks sram $pin
      }
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend sinks register $pin
    }
  }
  return $sinks
}

# Clock pin of the register that owns PIN
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0]
}

# Capture less launch arrival over the worst paths of each group between
# the registers of CLOCK among CELLS
proc path_skew {delay clock cells count} {
  set skews {}
  set ends [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    if {[get_name [get_property $end startpoint_clock]] ne $clock || [get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    set launch [clock_pin_of [get_property $end startpoint]]
    set capture [get_property $end endpoint_clock_pin]
    if {$launch eq "" || $capture eq "" || ![get_property $capture is_register_clock]} {
      continue
    }
    set skew [expr {[arrival $capture] - [arrival $launch]}]
    lappend skews $skew
    if {![info exists ::skew_extremes($delay)] || ($delay eq "max" ? $skew < [lindex $::skew_extremes($delay) 0] : $skew > [lindex $::skew_extremes($delay) 0])} {
      set ::skew_extremes($delay) [list $skew [get_full_name $launch] [get_full_name $capture] [get_property $end slack]]
    }
  }
  return $skews
}

# Report one level: insertion at each kind of clock pin, the spread at the
# registers and the skew over the timed paths
proc report_level {level cells} {
  global mode limits paths_per_group
  set result [dict create]
  foreach clock {clk_core clk_ring} {
    set sinks [clock_sinks $cells $clock]
    if {[llength [dict get $sinks register]] == 0} {
      puts "clock report: FAIL, $level has no register on $clock"
      exit 1
    }
    set registers [report_insertion "$level $clock registers" [dict get $sinks register]]
    dict set result $clock registers $registers
    if {[llength [dict get $sinks gate]]} {
      report_insertion "$level $clock clock gates" [dict get $sinks gate]
    } else {
      puts "clock report: $level $clock has no clock gate"
    }
    if {[llength [dict get $sinks sram]]} {
      dict set result $clock sram [report_insertion "$level $clock SRAM clock pins" [dict get $sinks sram]]
    }
    lassign $registers least mean largest
    puts [format "clock report: %-52s %7.1f ps" "$level $clock spread at registers" [expr {$largest - $least}]]

    # Skew over the timed paths between the level's own registers
    set register_cells [get_cells -of_objects [dict get $sinks register]]
    foreach delay {max min} check {setup hold} {
      array unset ::skew_extremes
      set skews [path_skew $delay $clock $register_cells $paths_per_group]
      if {[llength $skews] == 0} {
        puts "clock report: FAIL, no $check path between the registers of $clock in $level"
        exit 1
      }
      lassign [spread $skews] least mean largest
      puts [format "clock report: %-52s %7.1f %7.1f %7.1f ps (least, mean, largest), %d paths" "$level $clock $check path skew" $least $mean $largest [llength $skews]]
      lassign $::skew_extremes($delay) skew launch capture slack
      puts [format "clock report: %s %s %s path of the largest skew: %s to %s, slack %.1f ps" $level $clock $check $launch $capture $slack]
      if {$check eq "setup"} {
        if {$mode eq "func" && $clock eq "clk_core"} {
          judge "$level $clock setup paths, launch after capture" [expr {-$least}] [dict get $limits setup_skew]
        }
      } else {
        judge "$level $clock hold paths, capture after launch" $largest [dict get $limits hold_skew]
      }
    }
  }
  return $result
}

# Tile alone
puts "clock report: tile netlist $::env(CLOCK_TILE_NETLIST)"
read_verilog [need $::env(CLOCK_TILE_NETLIST)]
link_design pdaf_tile
read_spef [need $::env(CLOCK_TILE_SPEF)]
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode

# Read the tile's constraints without the port driver, as its views are
# written, so that its insertion delay starts at its clock pin
set ::env(SDC_NO_DRIVER) 1
read_sdc [need constraints/pdaf_tile.sdc]
set ::env(SDC_NO_DRIVER) 0
set tile_figures [report_level tile [get_cells -hierarchical *]]

# Find the register of each tile clock that the tile's sign-off times its
# ports against. Its run names it in the constraints it writes; without
# them, take the register whose arrival midway between early and late lies
# nearest the mean, as sign-off picks it.
set references [dict create]
if {[info exists ::env(CLOCK_TILE_SDC)] && $::env(CLOCK_TILE_SDC) ne ""} {
  set file [open [need $::env(CLOCK_TILE_SDC)]]
  set named [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> side clock pin]} {
      dict set named $clock $pin 1
    }
  }
  close $file
  foreach clock {clk_core clk_ring} {
    if {![dict exists $named $clock] || [dict size [dict get $named $clock]] != 1} {
      puts "clock report: FAIL, $::env(CLOCK_TILE_SDC) does not name one reference pin for $clock"
      exit 1
    }
    dict set references $clock [lindex [dict keys [dict get $named $clock]] 0]
  }
  set reference_source "the tile's sign-off constraints"
} else {
  foreach clock {clk_core clk_ring} {
    set pins [dict get [clock_sinks [get_cells -hierarchical *] $clock] register]
    set midway [lmap pin $pins {expr {([get_property $pin arrival_min_rise] + [arrival $pin]) / 2}}]
    set mean [lindex [spread $midway] 1]
    set offsets [lmap time $midway {expr {abs($time - $mean)}}]
    set nearest [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
    dict set references $clock [get_full_name [lindex $pins $nearest]]
  }
  set reference_source "the register nearest the mean"
}
dict for {clock pin} $references {
  if {[get_pins -quiet $pin] eq "" || ![get_property [get_pins $pin] is_register_clock]} {
    puts "clock report: FAIL, reference $pin of $clock is no register clock pin of the tile"
    exit 1
  }
  puts "clock report: tile $clock reference $pin, from $reference_source"
}

# Top with its tiles flat
puts "clock report: top netlist $::env(CLOCK_TOP_NETLIST)"
read_verilog [need $::env(CLOCK_TOP_NETLIST)]
link_design pdaf_top
set tiles [get_cells -filter "ref_name == pdaf_tile" *]
if {[llength $tiles] != 8} {
  puts "clock report: FAIL, [llength $tiles] tile instances linked, not 8"
  exit 1
}
read_spef [need $::env(CLOCK_TOP_SPEF)]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need $::env(CLOCK_TILE_SPEF)]
}
read_sdc [need constraints/pdaf_top.sdc]
set top_cells [get_cells -filter "ref_name != pdaf_tile" *]
set top_figures [report_level top $top_cells]

# SRAM clock lead over the top's registers
lassign [dict get $top_figures clk_core registers] least register_mean largest
if {![dict exists $top_figures clk_core sram]} {
  puts "clock report: FAIL, no SRAM clock pin on clk_core"
  exit 1
}
lassign [dict get $top_figures clk_core sram] sram_earliest sram_mean sram_latest
set lead [expr {$register_mean - $sram_latest}]
judge "top SRAM clock lead, mean register less latest SRAM" $lead [dict get $limits sram_lead_min] min
judge "top SRAM clock lead, mean register less earliest SRAM" [expr {$register_mean - $sram_earliest}] [dict get $limits sram_lead_max]

# Convert the timer's seconds to ps
proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Name the start and end of a path end
proc describe {end} {
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

# Return the arrivals at the two ends of the net on which a path crosses
# the edge of TILE, the top's end first, or an empty list
proc crossing {end tile} {
  set points [get_property $end points]
  set inside [lmap point $points {expr {[string first "$tile/" [get_full_name [get_property $point pin]]] == 0}}]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set before [lindex $inside [expr {$index - 1}]]
    if {$before != [lindex $inside $index]} {
      set arrivals [lmap point [lrange $points [expr {$index - 1}] $index] {get_property $point arrival}]
      if {$before} {
        return [lreverse $arrivals]
      }
      return $arrivals
    }
  }
  return {}
}

# Hold every register-to-register path between a tile and the spine to
# the tile's port budgets. Scan ports are left out, since lockup latches
# guard them, and so are the ring's hops from tile to tile.
set tile_registers [dict create]
foreach cell [get_cells -hierarchical *] {
  set path [get_full_name $cell]
  set slash [string first / $path]
  if {$slash > 0} {
    dict lappend tile_registers [string range $path 0 [expr {$slash - 1}]] $cell
  }
}
foreach tile $tiles {
  set name [get_full_name $tile]
  if {![dict exists $tile_registers $name]} {
    puts "clock report: FAIL, no cell under $name"
    exit 1
  }
  set ports [get_pins -of_objects $tile -filter "name !~ scan_* && name !~ clk_*"]
  set ends [dict create]
  foreach delay {min max} {
    dict set ends $delay [find_timing_paths -path_delay $delay -through $ports -group_path_count $paths_per_group -endpoint_path_count 4]
  }

  foreach clock {clk_core clk_ring} {
    set inner [dict get [clock_sinks [dict get $tile_registers $name] $clock] register]
    if {[llength $inner] == 0} {
      puts "clock report: FAIL, no register of $name on $clock"
      exit 1
    }
    set tile_mean [lindex [spread [lmap pin $inner {arrival $pin}]] 1]
    set reference [get_pins $name/[dict get $references $clock]]
    set early [get_property $reference arrival_min_rise]
    set late [arrival $reference]
    puts [format "clock report: %s %s pin %.1f ps, registers %.1f ps late on the mean, reference %.1f ps early, %.1f ps late" \
      $name $clock [arrival [get_pins $name/$clock]] $tile_mean $early $late]

    # Measure each path against the budget and keep the worst of each kind.
    # The timer gives arrivals at the ends of the net that crosses the
    # tile's edge, not at the pin, so each figure takes the end that makes
    # it worse.
    set worst [dict create]
    set counts [dict create]
    set skews [dict create min {} max {}]
    set left_out 0
    foreach delay {min max} {
      foreach end [dict get $ends $delay] {
        if {[get_name [get_property $end startpoint_clock]] ne $clock || [get_name [get_property $end endpoint_clock]] ne $clock} {
          continue
        }
        set launch [clock_pin_of [get_property $end startpoint]]
        set capture [get_property $end endpoint_clock_pin]
        if {$launch eq "" || $capture eq "" || ![get_property $capture is_register_clock]} {
          incr left_out
          continue
        }
        set launch_inside [expr {[string first "$name/" [get_full_name $launch]] == 0}]
        set capture_inside [expr {[string first "$name/" [get_full_name $capture]] == 0}]
        set launch_top [expr {[string first / [get_full_name [get_cells -of_objects $launch]]] < 0}]
        set capture_top [expr {[string first / [get_full_name [get_cells -of_objects $capture]]] < 0}]
        set crossing [crossing $end $name]
        if {[llength $crossing] != 2 || !(($launch_top && $capture_inside) || ($launch_inside && $capture_top))} {
          incr left_out
          continue
        }
        lassign $crossing top_end tile_end
        dict lappend skews $delay [expr {[arrival $capture] - [arrival $launch]}]

        # Take the data's arrival at the input less the reference's on the
        # same side, early for hold and late for setup
        if {$capture_inside} {
          set kind input_$delay
          if {$delay eq "min"} {
            set value [expr {$top_end - $early}]
          } else {
            set value [expr {$tile_end - $late}]
          }
          set detail [format "pin %.1f ps, crossing net %.1f ps" [expr {$delay eq "min" ? $top_end : $tile_end}] [expr {$tile_end - $top_end}]]

        # Take the output delay that the capture register needs at the
        # pin, against the reference late for hold and early for setup.
        # Both clocks are on the same side, so the pessimism removal of
        # their common tree is left out.
        } else {
          set kind output_$delay
          set required [ps [expr {[$end data_required_time] - [$end check_crpr]}]]
          set capture_arrival [ps [$end target_clk_arrival]]
          set library [ps [$end margin]]
          set edge [ps [$end target_clk_time]]
          set pin [expr {$delay eq "min" ? $top_end : $tile_end}]
          set wire [expr {[ps [$end data_arrival_time]] - $pin}]
          # Leave the uncertainty out, since the tile's own run takes it
          # for the whole path through the port
          if {$delay eq "min"} {
            set value [expr {$late + $edge - ($capture_arrival + $library - $wire)}]
            set uncertainty [expr {$required - $capture_arrival - $library}]
          } else {
            set value [expr {$early + $edge - ($capture_arrival - $library - $wire)}]
            set uncertainty [expr {$capture_arrival - $library - $required}]
          }
          set detail [format "capture clock %.1f ps, library %s %.1f ps, uncertainty %.1f ps, pin to D %.1f ps, crossing net %.1f ps" \
            [expr {$capture_arrival - $edge}] [expr {$delay eq "min" ? "hold" : "setup"}] $library $uncertainty $wire [expr {$top_end - $tile_end}]]
        }
        if {![dict exists $worst $kind] || ([string match *_min $kind] ? $value < [lindex [dict get $worst $kind] 0] : $value > [lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $value [describe $end] $detail]
        }
        dict incr counts $kind
      }
    }
    if {[dict size $worst] == 0} {
      puts "clock report: FAIL, no path on $clock between $name and the top's registers"
      exit 1
    }

    # Print the skew of the same paths
    foreach delay {min max} check {hold setup} {
      if {[llength [dict get $skews $delay]]} {
        lassign [spread [dict get $skews $delay]] least mean largest
        puts [format "clock report: %-52s %7.1f %7.1f %7.1f ps (least, mean, largest), %d paths" \
          "$name $clock $check path skew" $least $mean $largest [llength [dict get $skews $delay]]]
      }
    }
    if {$left_out} {
      puts "clock report: $name $clock $left_out paths left out, from tile to tile or with a port or macro at one end"
    }

    # Judge the worst figure of each kind. Only the first and last tiles
    # pass ring data, so a tile may lack some kinds on clk_ring.
    foreach kind {input_min input_max output_min output_max} {
      if {![dict exists $worst $kind] && $clock eq "clk_core"} {
        puts "clock report: FAIL, no [string map {_ " "} $kind] path on $clock between $name and the top's registers"
        exit 1
      } elseif {![dict exists $worst $kind]} {
        puts "clock report: $name $clock has no [string map {_ " "} $kind] path"
        continue
      }
      lassign [dict get $worst $kind] value path detail
      puts "clock report: $name $clock [string map {_ " "} $kind] worst of [dict get $counts $kind] paths: $path, $detail"
      judge "$name $clock [string map {_ " "} $kind] delay" $value [dict get $limits $kind] [lindex [split $kind _] 1]
    }
  }
}

# Verdict
if {[llength $failures]} {
  puts "clock report: FAIL, $mode $corner, [join $failures {; }]"
  exit 1
}
puts "clock report: PASS, $mode $corner"
