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

# Limits in ps, as the specification derives them. CLOCK_LIMITS may name
# a file of "name value" lines that replaces some of them.
set limits [dict create \
  setup_skew 27 \
  hold_skew 30 \
  level_setup_skew 30 \
  level_hold_skew 30 \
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
  puts "clock report: limits from $::env(CLOCK_LIMITS): $limits"
}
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
    lappend skews [expr {[arrival $capture] - [arrival $launch]}]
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
      set skews [path_skew $delay $clock $register_cells $paths_per_group]
      if {[llength $skews] == 0} {
        puts "clock report: FAIL, no $check path between the registers of $clock in $level"
        exit 1
      }
      lassign [spread $skews] least mean largest
      puts [format "clock report: %-52s %7.1f %7.1f %7.1f ps (least, mean, largest), %d paths" "$level $clock $check path skew" $least $mean $largest [llength $skews]]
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

# Across the levels: each tile's registers, which its closure times at
# their mean arrival, against the spine registers that exchange data with
# them over the tile's ports. Scan ports are left out, since lockup
# latches guard them, and so are the ring's hops from tile to tile.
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
  foreach clock {clk_core clk_ring} {
    set pin_arrival [arrival [get_pins $name/$clock]]
    set inner [dict get [clock_sinks [dict get $tile_registers $name] $clock] register]
    if {[llength $inner] == 0} {
      puts "clock report: FAIL, no register of $name on $clock"
      exit 1
    }
    lassign [spread [lmap pin $inner {arrival $pin}]] least tile_mean largest

    # Spine registers: launch into the tile's inputs, capture its outputs
    set hold_costs {}
    set spine {}
    set ends [find_timing_paths -path_delay min -through $ports -group_path_count $paths_per_group -endpoint_path_count 2]
    foreach end $ends {
      if {[get_name [get_property $end startpoint_clock]] ne $clock || [get_name [get_property $end endpoint_clock]] ne $clock} {
        continue
      }
      set launch [clock_pin_of [get_property $end startpoint]]
      set capture [get_property $end endpoint_clock_pin]
      if {$launch eq "" || $capture eq "" || ![get_property $capture is_register_clock]} {
        continue
      }
      set launch_inside [expr {[string first "$name/" [get_full_name $launch]] == 0}]
      set capture_inside [expr {[string first "$name/" [get_full_name $capture]] == 0}]
      set launch_top [expr {[string first / [get_full_name [get_cells -of_objects $launch]]] < 0}]
      set capture_top [expr {[string first / [get_full_name [get_cells -of_objects $capture]]] < 0}]
      if {$capture_inside && $launch_top} {
        set spine_pin $launch
        set spine_arrival [arrival $launch]
        lappend hold_costs [expr {$tile_mean - $spine_arrival}]
      } elseif {$launch_inside && $capture_top} {
        set spine_pin $capture
        set spine_arrival [arrival $capture]
        lappend hold_costs [expr {$spine_arrival - $tile_mean}]
      } else {
        continue
      }
      lappend spine $spine_arrival
      set cost [lindex $hold_costs end]
      if {![info exists hold_worst] || $cost > [lindex $hold_worst 1]} {
        set hold_worst [list [get_full_name $spine_pin] $cost]
      }
      if {![info exists setup_worst] || -$cost > [lindex $setup_worst 1]} {
        set setup_worst [list [get_full_name $spine_pin] [expr {-$cost}]]
      }
    }
    if {[llength $spine] == 0} {
      puts "clock report: FAIL, no path on $clock between $name and the top's registers"
      exit 1
    }
    lassign [spread $spine] spine_least spine_mean spine_largest
    puts [format "clock report: %s %s pin %.1f ps, own tree %.1f ps, registers %.1f ps; spine registers %.1f %.1f %.1f ps (least, mean, largest) over %d paths" \
      $name $clock $pin_arrival [expr {$tile_mean - $pin_arrival}] $tile_mean $spine_least $spine_mean $spine_largest [llength $spine]]
    puts "clock report: $name $clock worst spine register for hold [lindex $hold_worst 0], for setup [lindex $setup_worst 0]"
    unset hold_worst setup_worst
    lassign [spread $hold_costs] least mean largest
    judge "$name $clock capture after launch" $largest [dict get $limits level_hold_skew]
    if {$mode eq "func" && $clock eq "clk_core"} {
      judge "$name $clock launch after capture" [expr {-$least}] [dict get $limits level_setup_skew]
    }
  }
}

# Verdict
if {[llength $failures]} {
  puts "clock report: FAIL, $mode $corner, [join $failures {; }]"
  exit 1
}
puts "clock report: PASS, $mode $corner"
