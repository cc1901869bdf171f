# Open a design for one stage

set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set corners $::env(FLOW_CORNER)
set corner [lindex $corners 0]

set_thread_count $::env(THREADS)

# Read the technology and the three flavours' cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}

# Read LVT and SLVT in full, RVT only for the clock gate and the port
# driver, at one corner or at each of several
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach scene $corners {
  set where [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$where $libdir/asap7sc7p5t_INVBUF_${vt}_${scene}_nldm_220122.lib.gz
    read_liberty {*}$where $libdir/asap7sc7p5t_SIMPLE_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$where $libdir/asap7sc7p5t_AO_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$where $libdir/asap7sc7p5t_OA_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$where $libdir/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
  }
  read_liberty {*}$where $libdir/asap7sc7p5t_SEQ_RVT_${scene}_nldm_220123.lib
  read_liberty {*}$where $libdir/asap7sc7p5t_INVBUF_RVT_${scene}_nldm_220122.lib.gz
  foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty {*}$where [string map [list _SS.lib _$scene.lib] $lib]
  }
}

# Load the netlist at the first stage, the last database after it
if {[string match *.odb $::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(FLOW_BLOCK)
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# Bar RVT, fractional-drive cells, DFFHQx4 (no scan twin), the
# asynchronous flop, latches and clock gates; instantiated ones stay
set_dont_use [get_lib_cells {
  *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* ICG*
}]

set output $::env(FLOW_OUTPUT)
file mkdir [file dirname $output]

# Save the stage as database, DEF and netlist
proc save_stage {path} {
  write_db $path
  write_def [file rootname $path].def
  write_verilog [file rootname $path].v
}

# Write the stage's timing summary beside its database
proc report_stage {path} {
  estimate_parasitics -placement
  set report [file rootname $path].rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -group_path_count 3 >> $report
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set summary [format "timing: setup worst slack %.2f ps, tns %.2f ps, hold worst slack %.2f ps" \
    $setup_wns $setup_tns $hold_wns]
  puts $summary
  set channel [open $report a]
  puts $channel $summary
  close $channel
}
