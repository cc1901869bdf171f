# Konstanz-PDAF top-level constraints (ps, fF)

# Mode: func and shift hold the test inputs by case analysis, flow leaves
# them free so that layout repairs both the functional and the shift paths
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode flow
}

# Views of the routed top are written without the port driver
set sdc_driver 1
if {[info exists ::env(SDC_NO_DRIVER)] && $::env(SDC_NO_DRIVER)} {
  set sdc_driver 0
}

# Speed grade: the functional period and the crossing bound in ps, and
# the port budget of each side of a tile port, come from the sign-off
# configuration's mode variables and the flow's environment; unset or
# empty, each keeps the 1.125 GHz grade's value (releases 1.0 to 1.2)
set core_period 888.89
set crossing_bound 888.89
set port_budget 400
foreach {grade_name grade_variable} {SDC_CORE_PERIOD core_period SDC_CROSSING_BOUND crossing_bound SDC_PORT_BUDGET port_budget} {
  if {[info exists ::env($grade_name)] && $::env($grade_name) ne ""} {
    set $grade_variable $::env($grade_name)
  }
}
if {$sdc_mode eq "shift"} {
  set core_period 10000.0
}
set ring_period 10000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set setup_uncertainty 27.0
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation: 5% on cells, nets and clocks
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs: 10%, since their views are typical only
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Test inputs
set test_inputs [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func"} {
  # Hold scan and clock-gate test enables off in functional mode
  set_case_analysis 0 $test_inputs
  # Scan flops come in after the floorplan, so the synthesized netlist
  # has no scan input yet
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_inputs]} {
    # With scan_en at 0 every flop takes D, so what reaches a scan input is
    # never captured in this mode. The equivalence checks hold scan_en at 0
    # and prove the netlist equal to the RTL, which has no scan path, so no
    # flop takes its scan input here. Shift mode times these paths at its
    # own period, and their hold stays checked here.
    set_false_path -setup -to $scan_inputs
  }
} elseif {$sdc_mode eq "shift"} {
  # Hold scan shift and clock-gate bypass on in shift mode
  set_case_analysis 1 $test_inputs
}

# Loads and drivers
if {$sdc_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]
set_load 10 [get_ports {m_axis_est_*}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set ring_reference [at_mean_arrival clk_ring]

# Pixel stream, notch edges
set pixel_inputs [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set pixel_outputs [get_ports s_axis_pix_tready]
set_input_delay {*}$core_reference -max 360 $pixel_inputs
set_input_delay {*}$core_reference -min 0 $pixel_inputs
set_output_delay {*}$core_reference -max 360 $pixel_outputs
set_output_delay {*}$core_reference -min 0 $pixel_outputs

# Estimate stream, west edge
set estimate_inputs [get_ports m_axis_est_tready]
set estimate_outputs [get_ports {m_axis_est_tdata* m_axis_est_tvalid m_axis_est_tlast m_axis_est_tuser}]
set_input_delay {*}$core_reference -max 440 $estimate_inputs
set_input_delay {*}$core_reference -min 0 $estimate_inputs
set_output_delay {*}$core_reference -max 440 $estimate_outputs
set_output_delay {*}$core_reference -min 0 $estimate_outputs

# Scan chains, west edge, 100 ps outside. The inputs run without a top
# register into the tiles' head latches, whose clock arrives ahead of the
# top's registers by the tiles' own tree. The outputs leave lockup latches
# that open on the falling edge, half a period after the others.
set scan_core_inputs [get_ports scan_core_in*]
set scan_core_outputs [get_ports scan_core_out*]
set_input_delay {*}$core_reference -max 100 $scan_core_inputs
set_input_delay {*}$core_reference -min 0 $scan_core_inputs
set_output_delay {*}$core_reference -max 100 $scan_core_outputs
set_output_delay {*}$core_reference -min 0 $scan_core_outputs
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_reference -max 440 $test_inputs
  set_input_delay {*}$core_reference -min 0 $test_inputs
  # The test inputs change only in shift mode, whose clock is 10 ns, so in
  # the flow's free mode they are bounded to 11 core periods (9.78 ns),
  # into the ring domain too, where the crossing bound would else hold them
  set_max_delay [expr {11 * $core_period}] -from $test_inputs
  # Scan inputs of the flops shift only at 10 ns, so the flow gives them
  # 11 core periods for setup and keeps their hold at the same edge; the
  # scan flops come in after the floorplan's first read of this file
  set scan_data_pins [get_pins -quiet -hierarchical */SI]
  if {[llength $scan_data_pins]} {
    set_multicycle_path -setup 11 -to $scan_data_pins
    set_multicycle_path -hold 10 -to $scan_data_pins
  }
}

# Tile ports at their budget, in the flow's mode alone
# Every tile port faces a top register across the spine, and each side of
# that path keeps its port budget (port_budget above, 400 ps at 888.89 ps
# and 375 ps at 833.33 ps, as the tile's constraints derive it) of the
# period. The tile's views show its outputs early and its inputs' setup
# short, so repair would see up to 300 ps of slack there and leave the
# top's side long. The flow instead times each tile output as leaving its
# pin one budget before the period ends at the tile's reference register,
# and each tile input as due one budget after that register's clock. The
# reference's insertion below the tile's clock pin
# comes from the tile's view (SDC_TILE_BUDGET) and counts from the tree's
# build on. The late derate scales an assigned delay but not an assigned
# check, so the delay has it divided out. Sign-off times the real views.
if {$sdc_mode eq "flow" && [info exists ::env(SDC_TILE_BUDGET)]} {
  source $::env(SDC_TILE_BUDGET)
  set tile_side $port_budget
  set late_derate 1.05
  set clock_tree_done [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  foreach tile [get_cells -filter "ref_name == pdaf_tile" *] {
    set tile_name [get_full_name $tile]
    set core_pins [get_pins -of_objects $tile -filter "name !~ scan_* && name !~ ring_* && name !~ clk_* && name != rst_ring_n"]
    set ring_pins [get_pins -of_objects $tile -filter "name == rst_ring_n"]
    # The ring passes from tile to tile with no top register between; only
    # its entry into tile 0 and its exit from tile 7 face the top
    if {[string match {g_tile?0?.*} $tile_name]} {
      set ring_pins [concat $ring_pins [get_pins -of_objects $tile -filter "name =~ ring_in_*"]]
    } elseif {[string match {g_tile?7?.*} $tile_name]} {
      set ring_pins [concat $ring_pins [get_pins -of_objects $tile -filter "name =~ ring_out_*"]]
    }
    foreach clock {clk_core clk_ring} period [list $core_period $ring_period] pins [list $core_pins $ring_pins] {
      set insertion [expr {$clock_tree_done ? [dict get $tile_insertion $clock] : 0.0}]
      set clock_pin [get_pins $tile_name/$clock]
      set outputs [get_pins -quiet $pins -filter "direction == output"]
      set inputs [get_pins -quiet $pins -filter "direction == input"]
      foreach scene [get_scenes] {
        if {[llength $outputs]} {
          set_assigned_delay -cell -max -scene [get_name $scene] -from $clock_pin -to $outputs \
            [expr {$insertion + ($period - $setup_uncertainty - $tile_side) / $late_derate}]
        }
        if {[llength $inputs]} {
          set_assigned_check -setup -max -scene [get_name $scene] -from $clock_pin -to $inputs \
            [expr {$period - $setup_uncertainty - $tile_side - $late_derate * $insertion}]
        }
      }
    }
  }
}

# Configuration ring, west edge
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_ring_in}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_ring_out}]
set_input_delay {*}$ring_reference -max 4500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Resets
# Both resets are asynchronous at the pins and enter through sync_2ff, so
# each is bounded to one core period and has no hold check
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# Hold on an asynchronous input has no meaning, see the bound above
set_false_path -hold -from $reset_inputs

# Crossings between clk_core and clk_ring
# The clocks are asynchronous and every crossing passes a synchronizer or a
# request and acknowledge handshake, so each path is bounded to one core
# period for the synchronizer's settling time and has no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
