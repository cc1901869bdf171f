# Boundary paths between the tiles and the top

set step [expr {[info exists ::env(BOUNDARY_STEP)] ? $::env(BOUNDARY_STEP) : "paths"}]
puts "boundary paths: step $step"

# Return the file that the environment variable NAME names, or fail when it
# names none or the file is missing or empty
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary paths: FAIL, $name names no file"
    exit 1
  }
  return [need $::env($name)]
}

# Return PATH, or fail when it is missing or empty
proc need {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "boundary paths: FAIL, $path is missing or empty"
    exit 1
  }
  return $path
}

# ---------------------------------------------------------------------------
# Step 1: locations of the tile pins and the top's cells, from the DEF
# ---------------------------------------------------------------------------

if {$step eq "locations"} {
  set ::env(CHECK_DEF) [input_file BOUNDARY_DEF]
  set ::env(CHECK_LEFS) [lmap lef $::env(BOUNDARY_LEFS) {need $lef}]
  puts "boundary paths: layout $::env(CHECK_DEF)"
  source scripts/load_def.tcl

  # Write each tile pin at the centre of its shapes and every other cell
  # at the centre of its box, in um
  set table $::env(BOUNDARY_LOCATIONS)
  file mkdir [file dirname $table]
  set file [open $table w]
  set tiles 0
  set cells 0
  set registers 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getName] eq "pdaf_tile"} {
      incr tiles
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        puts $file [format "pin\t%s/%s\t%.3f\t%.3f" $name [[$iterm getMTerm] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    } elseif {![is_physical $master]} {
      incr cells
      if {[$master isSequential]} {
        incr registers
      }
      set box [$inst getBBox]
      puts $file [format "cell\t%s\t%.3f\t%.3f" $name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $file
  if {$tiles != 8 || $registers == 0} {
    puts "boundary paths: FAIL, the DEF places $tiles tiles and $registers registers"
    exit 1
  }
  puts "boundary paths: locations of the pins of 8 tiles and of $cells cells, $registers of them registers, written to $table"
  exit 0
} elseif {$step ne "paths"} {
  puts "boundary paths: FAIL, no step $step"
  exit 1
}

# ---------------------------------------------------------------------------
# Step 2: the worst paths across the tile edge
# ---------------------------------------------------------------------------

set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set_thread_count $::env(BOUNDARY_THREADS)
set shown 20
set paths_per_group 2000
puts "boundary paths: mode $mode, corner $corner"

# Read the setup budgets of the tile ports in ps
set tile_config [need $::env(BOUNDARY_TILE_CONFIG)]
set file [open $tile_config]
set block ""
set budgets [dict create]
foreach line [split [read $file] \n] {
  if {[string index $line 0] eq "\["} {
    set block $line
  } elseif {$block eq {[[timing.port]]} && [string trim $line] eq {name = "*"}} {
    set block every_port
  } elseif {$block eq "every_port" && [regexp {^(input|output)_ns = \[(\S+), (\S+)\]} $line -> side least largest]} {
    dict set budgets $side [expr {1000 * $largest}]
  }
}
close $file
if {[dict size $budgets] != 2} {
  puts "boundary paths: FAIL, $tile_config gives no input_ns and output_ns for every port"
  exit 1
}
puts "boundary paths: budgets at most [dict get $budgets output] ps output delay, [dict get $budgets input] ps input delay"

# Read the locations of step 1
set locations [dict create]
set file [open [input_file BOUNDARY_LOCATIONS]]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lassign [split $line \t] kind name x y
    dict set locations $name [list $x $y]
  }
}
close $file

# Collect the rebuffer cells of the placed netlist. Timing-driven global
# placement names the buffers it adds for slew and load as setup repair
# later names its own, so only a rebuffer cell added after placement is
# setup repair's.
set placed_rebuffers [dict create]
if {[info exists ::env(BOUNDARY_PLACED_NETLIST)] && $::env(BOUNDARY_PLACED_NETLIST) ne ""} {
  set file [open [input_file BOUNDARY_PLACED_NETLIST]]
  foreach {match name} [regexp -all -inline {\s(rebuffer\d+)\s*\(} [read $file]] {
    dict set placed_rebuffers $name 1
  }
  close $file
  puts "boundary paths: [dict size $placed_rebuffers] rebuffer cells from placement in $::env(BOUNDARY_PLACED_NETLIST)"
  set rebuffer_known 1
} else {
  puts "boundary paths: no placed netlist, so rebuffer cells count as of unknown origin"
  set rebuffer_known 0
}

# Tell who added a top cell, by the prefix that the layout tool gives the
# cells it adds: hold repair (hold), setup repair (rebuffer after
# placement, remap for rebuilt logic, split, clone), buffering for limits
# and ports (load_slew, max_length, wire, fanout, max_cap, input, output,
# and rebuffer from placement). Any other name, such as synthesis's _123_,
# is of unknown origin.
proc origin {name} {
  global placed_rebuffers rebuffer_known
  if {[regexp {^hold\d+$} $name]} {
    return hold
  } elseif {[regexp {^rebuffer\d+$} $name]} {
    if {!$rebuffer_known} {
      return unknown
    }
    return [expr {[dict exists $placed_rebuffers $name] ? "buffering" : "setup"}]
  } elseif {[regexp {^(remap|split|clone)\d+$} $name]} {
    return setup
  } elseif {[regexp {^(load_slew|max_length|wire|fanout|max_cap|input|output)\d+$} $name]} {
    return buffering
  }
  return unknown
}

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

# Late rise arrival at a clock pin, in ps; fails on a pin that no clock reaches
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    puts "boundary paths: FAIL, no clock arrives at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# Clock pins of the registers of CLOCK among CELLS
proc register_clock_pins {cells clock} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"] {
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pin of the register that owns PIN
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  return [lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0]
}

# Reference register of each tile clock, as the tile's sign-off names it
# in the constraints it writes, or else the register whose arrival midway
# between early and late lies nearest the mean, timed on the tile alone
puts "boundary paths: tile netlist $::env(BOUNDARY_TILE_NETLIST)"
read_verilog [input_file BOUNDARY_TILE_NETLIST]
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
set references [dict create]
if {[info exists ::env(BOUNDARY_TILE_SDC)] && $::env(BOUNDARY_TILE_SDC) ne ""} {
  set file [open [input_file BOUNDARY_TILE_SDC]]
  set named [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> side clock pin]} {
      dict set named $clock $pin 1
    }
  }
  close $file
  foreach clock {clk_core clk_ring} {
    if {![dict exists $named $clock] || [dict size [dict get $named $clock]] != 1} {
      puts "boundary paths: FAIL, $::env(BOUNDARY_TILE_SDC) does not name one reference pin for $clock"
      exit 1
    }
    dict set references $clock [lindex [dict keys [dict get $named $clock]] 0]
  }
  set reference_source "the tile's sign-off constraints"
} else {
  link_design pdaf_tile
  read_spef [input_file BOUNDARY_TILE_SPEF]
  set ::env(SDC_NO_DRIVER) 1
  read_sdc [need constraints/pdaf_tile.sdc]
  set ::env(SDC_NO_DRIVER) 0
  foreach clock {clk_core clk_ring} {
    set pins [register_clock_pins [get_cells -hierarchical *] $clock]
    if {[llength $pins] == 0} {
      puts "boundary paths: FAIL, the tile has no register on $clock"
      exit 1
    }
    set midway [lmap pin $pins {expr {([get_property $pin arrival_min_rise] + [arrival $pin]) / 2}}]
    set mean [expr {[tcl::mathop::+ {*}$midway] / double([llength $midway])}]
    set offsets [lmap time $midway {expr {abs($time - $mean)}}]
    set nearest [lsearch -exact $offsets [tcl::mathfunc::min {*}$offsets]]
    dict set references $clock [get_full_name [lindex $pins $nearest]]
  }
  set reference_source "the register nearest the mean"
}
dict for {clock pin} $references {
  puts "boundary paths: tile $clock reference $pin, from $reference_source"
}

# Top with its tiles flat
puts "boundary paths: top netlist $::env(BOUNDARY_TOP_NETLIST)"
read_verilog [input_file BOUNDARY_TOP_NETLIST]
link_design pdaf_top
set tiles [get_cells -filter "ref_name == pdaf_tile" *]
if {[llength $tiles] != 8} {
  puts "boundary paths: FAIL, [llength $tiles] tile instances linked, not 8"
  exit 1
}
read_spef [input_file BOUNDARY_TOP_SPEF]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [input_file BOUNDARY_TILE_SPEF]
}
read_sdc [need constraints/pdaf_top.sdc]

# Convert the timer's seconds to ps
proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Fail on a path whose FIELD can't be computed
proc missing {field path} {
  puts "boundary paths: FAIL, no $field on the path from [get_full_name [dict get $path start]] to [get_full_name [dict get $path end]]"
  exit 1
}

# Tell whether PIN lies under the tile NAME
proc inside {pin name} {
  expr {[string first "$name/" [get_full_name $pin]] == 0}
}

# Count the cells and tile pins that a net of the top drives, through
# buffers and inverters
proc loads {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $pin is_hierarchical] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      incr count [loads [get_nets -of_objects $output]]
    } else {
      incr count
    }
  }
  return $count
}

# Sum the delays of the top's cells and wires between points FIRST and
# LAST of a path, each a pin and its arrival, by kind of cell and origin,
# and list the cells in their order
proc top_side {points first last} {
  set sums [dict create wires 0.0 cells {}]
  foreach kind {logic setup hold buffering unknown} {
    dict set sums $kind [list 0 0.0]
  }
  dict set sums rebuilt 0
  for {set index $first} {$index < $last} {incr index} {
    lassign [lindex $points $index] from from_arrival
    lassign [lindex $points [expr {$index + 1}]] to to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    if {[get_property $from direction] eq "output"} {
      dict set sums wires [expr {[dict get $sums wires] + $delay}]
      continue
    }
    set cell [get_cells -of_objects $to]
    set name [get_full_name $cell]
    dict lappend sums cells $name
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind [origin $name]
    } else {
      set kind logic
      if {[origin $name] eq "setup"} {
        dict incr sums rebuilt
      }
    }
    lassign [dict get $sums $kind] count total
    dict set sums $kind [list [incr count] [expr {$total + $delay}]]
  }
  return $sums
}

# Location of a tile pin or a top cell in um
proc location {name} {
  global locations
  if {![dict exists $locations $name]} {
    puts "boundary paths: FAIL, the DEF gives no location of $name"
    exit 1
  }
  dict get $locations $name
}

# Manhattan length in um of the way through the named pins and cells
proc length {names} {
  set total 0.0
  lassign [location [lindex $names 0]] x0 y0
  foreach name [lrange $names 1 end] {
    lassign [location $name] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    lassign [list $x1 $y1] x0 y0
  }
  return $total
}

# Time every register-to-register path between a tile and the top. Scan
# ports are left out, since lockup latches guard them, and so are the
# ring's hops from tile to tile, which have a tile register at both ends.
set found [dict create input {} output {}]
set left_out 0
foreach tile $tiles {
  set name [get_full_name $tile]
  set reference [dict create]
  dict for {clock pin} $references {
    set pin [get_pins -quiet $name/$pin]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      puts "boundary paths: FAIL, reference [dict get $references $clock] of $clock is no register clock pin of $name"
      exit 1
    }
    dict set reference $clock [list [get_property $pin arrival_min_rise] [arrival $pin]]
  }
  set ports [get_pins -of_objects $tile -filter "name !~ scan_* && name !~ clk_*"]

  # Search each pin on its own for the worst path to every end, and copy
  # each path out at once. The points of the further paths that
  # -endpoint_path_count lists for an end were found freed on long paths,
  # and the next search frees the paths of the last.
  set copies {}
  foreach port $ports {
    foreach end [find_timing_paths -path_delay max -through $port -group_path_count $paths_per_group -endpoint_path_count 1] {
      set points {}
      foreach point [get_property $end points] {
        lappend points [list [get_property $point pin] [get_property $point arrival]]
      }
      lappend copies [dict create start [get_property $end startpoint] end [get_property $end endpoint] \
        start_clock [get_property $end startpoint_clock] end_clock [get_property $end endpoint_clock] \
        capture_pin [get_property $end endpoint_clock_pin] points $points data_arrival [ps [$end data_arrival_time]] \
        capture [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}] library [ps [$end margin]]]
    }
  }
  puts "boundary paths: $name, [llength $copies] setup paths through [llength $ports] pins"

  foreach path $copies {
    set launch_clock [dict get $path start_clock]
    set capture_clock [dict get $path end_clock]
    if {$launch_clock eq "" || $capture_clock eq "" || [get_name $launch_clock] ne [get_name $capture_clock]
        || ![dict exists $references [get_name $launch_clock]]} {
      incr left_out
      continue
    }
    set clock [get_name $launch_clock]
    set launch [clock_pin_of [dict get $path start]]
    set capture [dict get $path capture_pin]
    if {$launch eq "" || $capture eq "" || ![get_property $capture is_register_clock]} {
      incr left_out
      continue
    }
    set launch_inside [inside $launch $name]
    set capture_inside [inside $capture $name]
    set launch_top [expr {[string first / [get_full_name [get_cells -of_objects $launch]]] < 0}]
    set capture_top [expr {[string first / [get_full_name [get_cells -of_objects $capture]]] < 0}]
    if {!(($launch_top && $capture_inside) || ($launch_inside && $capture_top))} {
      incr left_out
      continue
    }

    # Split the path where it crosses the tile's edge, which it must do
    # exactly once
    set points [dict get $path points]
    set crossings {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[inside [lindex $points $index 0] $name] != [inside [lindex $points [expr {$index - 1}] 0] $name]} {
        lappend crossings $index
      }
    }
    if {[llength $crossings] != 1} {
      incr left_out
      continue
    }
    set after [lindex $crossings 0]
    set before [expr {$after - 1}]
    lassign [lindex $points $before] driver driver_arrival
    lassign [lindex $points $after] load load_arrival
    set crossing [expr {$load_arrival - $driver_arrival}]
    set last [expr {[llength $points] - 1}]
    set data_arrival [dict get $path data_arrival]
    if {abs($data_arrival - [lindex $points end 1]) > 0.05} {
      missing "data arrival at the endpoint" $path
    }

    # Name the tile pin on the net that crosses the edge
    set top_pin [expr {$launch_top ? $driver : $load}]
    set pin ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $top_pin]] {
      if {[get_property $candidate is_hierarchical] && [get_full_name [get_cells -of_objects $candidate]] eq $name} {
        set pin [get_full_name $candidate]
      }
    }
    if {$pin eq ""} {
      missing "tile pin" $path
    }

    set record [dict create tile $name pin $pin clock $clock \
      from [get_full_name [dict get $path start]] to [get_full_name [dict get $path end]] \
      launch [arrival $launch] capture [dict get $path capture] crossing $crossing library [dict get $path library]]
    lassign [dict get $reference $clock] early late

    # Out of a tile: the output delay that the top register needs at the
    # pin, against the reference's early arrival
    if {$launch_inside} {
      set direction output
      dict set record reference $early
      dict set record tile_part [expr {$driver_arrival - [dict get $record launch]}]
      dict set record figure [expr {$early - [dict get $record capture] + [dict get $record library] + $data_arrival - $driver_arrival}]
      set sums [top_side $points $after $last]
      dict set record clock_to_q 0.0
      dict set record loads [loads [get_nets -of_objects $top_pin]]
      set register [get_full_name [get_cells -of_objects $capture]]
      dict set record distance [length [list $pin $register]]
      dict set record way [length [list $pin {*}[dict get $sums cells] $register]]

    # Into a tile: the data's arrival at the pin less the reference's late
    # arrival
    } else {
      set direction input
      dict set record reference $late
      dict set record tile_part [expr {$data_arrival - $load_arrival}]
      dict set record figure [expr {$load_arrival - $late}]
      set sums [top_side $points 0 $before]
      dict set record clock_to_q [expr {[lindex $points 0 1] - [dict get $record launch]}]
      dict set record loads [loads [get_nets -of_objects [lindex $points 0 0]]]
      set register [get_full_name [get_cells -of_objects $launch]]
      dict set record distance [length [list $register $pin]]
      dict set record way [length [list $register {*}[dict get $sums cells] $pin]]
    }
    foreach kind {logic setup hold buffering unknown} {
      lassign [dict get $sums $kind] count total
      dict set record ${kind}_count $count
      dict set record ${kind}_delay $total
    }
    dict set record rebuilt [dict get $sums rebuilt]
    dict set record wires [dict get $sums wires]

    # The parts must add up to the figure
    set top [expr {[dict get $record wires] + [tcl::mathop::+ {*}[lmap kind {logic setup hold buffering unknown} {dict get $record ${kind}_delay}]]}]
    if {$direction eq "output"} {
      set sum [expr {[dict get $record reference] - [dict get $record capture] + [dict get $record library] + $crossing + $top}]
    } else {
      set sum [expr {[dict get $record launch] + [dict get $record clock_to_q] + $top + $crossing - [dict get $record reference]}]
    }
    if {abs($sum - [dict get $record figure]) > 0.5} {
      puts [format "boundary paths: FAIL, the parts of the path from %s to %s add up to %.1f ps, not its figure of %.1f ps" \
        [dict get $record from] [dict get $record to] $sum [dict get $record figure]]
      exit 1
    }

    # Keep the worst path of each start, pin and end
    set key [list [dict get $record from] $pin [dict get $record to]]
    set kept [dict get $found $direction]
    if {![dict exists $kept $key] || [dict get $kept $key figure] < [dict get $record figure]} {
      dict set found $direction $key $record
    }
  }
}
puts "boundary paths: $left_out paths left out, from tile to tile, across clocks or with a port or macro at one end"

# Print the worst paths of each direction and their means
set fields {
  figure          "budget figure"
  launch          "launch clock arrival"
  capture         "capture clock arrival"
  reference       "reference register arrival"
  tile_part       "tile side"
  clock_to_q      "top launch register clock to output"
  crossing        "crossing net"
  logic_count     "top logic cells"
  logic_delay     "top logic delay"
  rebuilt         "top logic cells rebuilt by setup repair"
  setup_count     "top setup repair buffers"
  setup_delay     "top setup repair buffer delay"
  hold_count      "top hold repair buffers"
  hold_delay      "top hold repair buffer delay"
  buffering_count "top buffering buffers"
  buffering_delay "top buffering buffer delay"
  unknown_count   "top buffers of unknown origin"
  unknown_delay   "top unknown-origin buffer delay"
  wires           "top wires"
  library         "library setup"
  distance        "pin to top register, um"
  way             "along the top's cells, um"
  loads           "loads behind buffers"
}
foreach direction {output input} {
  set records [lsort -real -decreasing -index 1 [lmap record [dict values [dict get $found $direction]] {list $record [dict get $record figure]}]]
  if {[llength $records] == 0} {
    puts "boundary paths: FAIL, no $direction path between a tile and the top's registers"
    exit 1
  }
  set worst [lmap item [lrange $records 0 [expr {$shown - 1}]] {lindex $item 0}]
  set budget [dict get $budgets $direction]
  puts "boundary paths: $direction, the [llength $worst] worst of [llength $records] paths, against $budget ps"
  set rank 0
  foreach record $worst {
    dict with record {
      set top_part [format "logic %d cells %.1f ps (%d rebuilt by setup repair); buffers: setup repair %d %.1f ps, hold repair %d %.1f ps, buffering %d %.1f ps, unknown %d %.1f ps; wires %.1f ps" \
        $logic_count $logic_delay $rebuilt $setup_count $setup_delay $hold_count $hold_delay \
        $buffering_count $buffering_delay $unknown_count $unknown_delay $wires]
      puts [format "boundary paths: %s %d, %.1f ps, %s on %s" $direction [incr rank] $figure $pin $clock]
      puts "    $from to $to"
      if {$direction eq "output"} {
        puts [format "    clocks: launch %.1f ps, capture %.1f ps, reference %.1f ps early" $launch $capture $reference]
        puts [format "    tile: clock to pin %.1f ps" $tile_part]
        puts [format "    edge: crossing net %.1f ps; pin %.1f um from the capture register, %.1f um along the top's cells; loads behind buffers %d" \
          $crossing $distance $way $loads]
        puts [format "    top: %s; setup %.1f ps" $top_part $library]
      } else {
        puts [format "    clocks: launch %.1f ps, capture %.1f ps, reference %.1f ps late" $launch $capture $reference]
        puts [format "    top: clock to output %.1f ps; %s" $clock_to_q $top_part]
        puts [format "    edge: crossing net %.1f ps; pin %.1f um from the launch register, %.1f um along the top's cells; loads behind buffers %d" \
          $crossing $distance $way $loads]
        puts [format "    tile: pin to D %.1f ps, setup %.1f ps" $tile_part $library]
      }
    }
  }

  # Summary
  set over [llength [lsearch -all [lmap record $worst {expr {[dict get $record figure] > $budget + 0.01}}] 1]]
  set over_all [llength [lsearch -all [lmap item $records {expr {[lindex $item 1] > $budget + 0.01}}] 1]]
  set tile_worst [dict create]
  foreach item $records {
    set name [string map {.u_tile {}} [dict get [lindex $item 0] tile]]
    if {![dict exists $tile_worst $name]} {
      dict set tile_worst $name [format %.1f [lindex $item 1]]
    }
  }
  puts [format "boundary paths: %s summary, worst %.1f ps, %d of %d over %s ps, through %d pins; %d of all %d paths over" $direction \
    [dict get [lindex $worst 0] figure] $over [llength $worst] $budget [llength [lsort -unique [lmap record $worst {dict get $record pin}]]] \
    $over_all [llength $records]]
  puts "boundary paths: $direction worst by tile, [join [lmap {name value} [lsort -stride 2 -index 0 $tile_worst] {string cat $name " " $value}] {, }] ps"
  foreach {field label} $fields {
    if {$field eq "clock_to_q" && $direction eq "output"} {
      continue
    } elseif {$field eq "tile_part"} {
      set label [expr {$direction eq "output" ? "tile clock to pin" : "tile pin to D"}]
    } elseif {$field eq "library"} {
      set label [expr {$direction eq "output" ? "library setup of the top register" : "library setup of the tile register"}]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap record $worst {dict get $record $field}]] / double([llength $worst])}]
    puts [format "boundary paths: %s mean %-40s %8.1f" $direction $label $mean]
  }
}
