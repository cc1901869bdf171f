# Correlator tile constraints (ps, fF)

# Mode: func and shift hold the test inputs by case analysis, flow leaves
# them free so that layout repairs both the functional and the shift paths
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode flow
}

# Views of the placed tile are written without the port driver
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
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation: 5% on cells, nets and clocks
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
set test_inputs [get_ports {scan_en test_mode}]
if {$sdc_mode eq "func"} {
  # Hold scan and clock-gate test enables off in functional mode
  set_case_analysis 0 $test_inputs
} elseif {$sdc_mode eq "shift"} {
  # Hold scan shift and clock-gate bypass on in shift mode
  set_case_analysis 1 $test_inputs
}

# Port groups
set core_inputs [get_ports {rst_core_n row_valid row_first cfg_apply row_left* row_right* scan_core_in*}]
set core_outputs [get_ports {est_valid est_data*}]
set ring_inputs [get_ports {rst_ring_n ring_in_data* ring_in_valid scan_ring_in}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set scan_outputs [get_ports {scan_core_out* scan_ring_out}]

# Loads and drivers: a feeder flop of the top drives each input through a
# short spine wire, and each output drives one top flop
set_load 2 [all_outputs]
if {$sdc_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets between the levels. Every tile port is a flop at the tile's
# edge and every top-side end is a feeder or collector flop in the spine,
# so each boundary path is flop, wire, flop. Each side's own share is under
# 150 ps at SS (clock to output about 55 ps, port buffer and up to 60 um of
# spine wire), so each side is given 45% of the functional period, which
# leaves the 27 ps of setup uncertainty and 10% of the period for the wire
# between the two pins: 400 ps at 888.89 ps, 375 ps at the 1.2 GHz grade's
# 833.33 ps (port_budget above), each with over 200 ps of margin. The
# minimum delays of -30 ps take the other side as a bare wire and keep
# 30 ps of hold margin on every path between the levels in the tile's own
# closure, against the 23 to 25 ps by which the tile's views read hold
# better than flat timing.
set hold_margin 30

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set ring_reference [at_mean_arrival clk_ring]

set_input_delay {*}$core_reference -max $port_budget $core_inputs
set_input_delay {*}$core_reference -min [expr {-$hold_margin}] $core_inputs
set_output_delay {*}$core_reference -max $port_budget $core_outputs
set_output_delay {*}$core_reference -min [expr {-$hold_margin}] $core_outputs

set_input_delay {*}$ring_reference -max $port_budget $ring_inputs
set_input_delay {*}$ring_reference -min [expr {-$hold_margin}] $ring_inputs
set_output_delay {*}$ring_reference -max $port_budget $ring_outputs
set_output_delay {*}$ring_reference -min [expr {-$hold_margin}] $ring_outputs

# Scan outputs leave a lockup latch that opens on the falling edge, so
# they have half a period less than the other outputs
set scan_output_budget 200
set_output_delay {*}$core_reference -max $scan_output_budget [get_ports scan_core_out*]
set_output_delay {*}$core_reference -min [expr {-$hold_margin}] [get_ports scan_core_out*]
set_output_delay {*}$ring_reference -max $scan_output_budget [get_ports scan_ring_out]
set_output_delay {*}$ring_reference -min [expr {-$hold_margin}] [get_ports scan_ring_out]

if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_reference -max $port_budget $test_inputs
  set_input_delay {*}$core_reference -min 0 $test_inputs
  # The test inputs change only in shift mode, whose clock is 10 ns, so in
  # the flow's free mode they are bounded to 11 core periods (9.78 ns),
  # into the ring domain too, where the crossing bound would else hold them
  set_max_delay [expr {11 * $core_period}] -from $test_inputs
}

# Crossings between clk_core and clk_ring
# The clocks are asynchronous and every crossing passes a synchronizer or a
# request and acknowledge handshake, so each path is bounded to one core
# period for the synchronizer's settling time and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
