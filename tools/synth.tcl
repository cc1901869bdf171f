# Synthesis script (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so its units and flops lead
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read RVT only for the instantiated clock gate and the port driver
read_liberty $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read macro views last, since the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Bar RVT, fractional-drive cells, DFFHQx4 (no scan twin),
# the asynchronous flop, latches and inferred clock gates
set_dont_use {
  *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* ICG*
}

# Spend leakage only where a path needs SLVT
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep every register of the text, replicated broadcast copies included.
# SYNTH_MAX_FANOUT (the tile's, at the specification's fanout limit) copies
# each register that more cell pins read, counted behind buffers and
# inverters as the own fanout check counts, and shares its readers out;
# -unreset lets a register without a reset be copied, and write_hints
# below gives the netlist without copies for the two-job equivalence proof
set copies [expr {[info exists ::env(SYNTH_MAX_FANOUT)] && $::env(SYNTH_MAX_FANOUT) ne ""}]
if {$copies} {
  set_register_policy -unreset keep
  set_register_copies -max_fanout $::env(SYNTH_MAX_FANOUT)
} else {
  set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
if {$copies} {
  file delete -force $out/hints
  write_hints $out/hints
  write_register_record $out/registers.txt
}
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Count cells: logic cells leave out buffers, ties and macros
set counts [dict create cells 0 macros 0 buffers 0 ties 0 registers 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts registers
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [format "synthesis: %s %d logic cells (%d cells, %d registers, %d buffers, %d ties, %d macros), area %.1f um2, SLVT %.1f%%" \
  $top $logic [dict get $counts cells] [dict get $counts registers] [dict get $counts buffers] \
  [dict get $counts ties] [dict get $counts macros] $area \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary
set channel [open $out/cells.txt w]
puts $channel $summary
close $channel
