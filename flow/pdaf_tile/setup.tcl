# Correlator tile settings

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set utilization 0.58
# The utilization check's band reaches one point above it
set utilization_band 0.01
set core_margin 1.08
# Outline frozen at RTL freeze: a core of 1,238 sites by 250 rows
set core_sites 1238
set core_rows 250
set tap_cell TAPCELL_ASAP7_75t_L
# Taps every 25 um keep every cell within the kit's 30 um of a tap
set tap_distance 25

# Spare groups on a grid of 5 columns by 4 rows, whose fields' corners lie
# 10.8 um from their centres; the spare cell check allows 15 um
set spare_grid {5 4}
set spare_distance 15

# Pins on the spine edge, which is north in the tile's own frame
set pin_edge top
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Routing and supply layers
set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M6

# Placement
set place_density 0.70

# Scan: two core chains and one ring chain
set scan_lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage *sync*.meta*
set scan_band_height 5.4
set scan_chains {
  {clk_core scan_core_in[0] scan_core_out[0]}
  {clk_core scan_core_in[1] scan_core_out[1]}
  {clk_ring scan_ring_in scan_ring_out}
}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
set hold_repair_margin 6

# Routing
# A quarter of each layer's tracks held back, as the platform does
set route_adjustment 0.25
# Fillers of each flavour, since a gap takes its neighbours' implant
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
