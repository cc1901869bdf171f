# Konstanz-PDAF top-level settings

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set utilization 0.52
# The utilization check's band reaches one point above it
set utilization_band 0.01
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
# Taps every 25 um keep every cell within the kit's 30 um of a tap
set tap_distance 25

# The PHY's notch at the northeast corner, as shares of the bounding box
set notch_width_share 0.35
set notch_height_share 0.40
# Outline frozen at RTL freeze, the notch's corner on the site and row grid
set die_width 398.682
set die_height 306.18
set die_notch_x 259.146
set die_notch_y 183.87

# Spare groups: every top cell within 30 um of one, as the spare cell
# check holds; groups reach 25 um over every free row, sampled every
# 2.16 um along it, which leaves 5 um for a cell's centre between samples
set spare_distance 30
set spare_reach 25
set spare_sample_step 2.16

# Tiles: two rows of four in the south arm, spine edges facing the spine
set tile_master pdaf_tile
set tile_index_pattern {g_tile\[(\d+)\]}
set tile_channel 10.8
set spine_height 21.6
set tile_halo 1.08
set tile_pin_keepout 2.16
# Room between the upper tile row and the notch's south edge for the input
# stage, which sits at the inner corner of the L
set input_stage_height 10.8

# Regions: for each tile, its feeder, the collector's spine registers and
# the reset trees' leaves in the spine across from its pins, and the input
# stage in a box of this reach at the inner corner
set spine_patterns {
  {g_tile\[%d\].u_feeder.*} {u_collector.spine_valid\[%d\]*} {u_collector.spine_word\[%d\]*}
  {u_collector.capture\[%d\]*}
  {u_control.u_core_tree.tile_n\[%d\]*} {u_control.u_ring_tree.tile_n\[%d\]*}
}
# The reset trees' branches, which feed the leaves of a whole tile row, go
# with the column of this tile, whose east edge is the spine's middle
set spine_centre_tile 1
set spine_centre_patterns {u_control.u_core_tree.branch_n* u_control.u_ring_tree.branch_n*}
set input_stage_patterns {u_input_stage.*}
set input_stage_reach 36.0

# Bank SRAMs: bank 0 along the north edge, bank 1 below it, rows 0 to 7
# from west to east in back-to-back pairs
set bank_master fakeram_256x64
set bank_index_pattern {g_row\[(\d+)\]\.g_bank\[(\d+)\]}
set state_master fakeregfile_128x64
set sram_pin_channel 15.12
set sram_halo 1.08
set sram_pin_keepout 2.16
# Band between the bank rows for the passes and the normalizer
set bank_band 21.6

# Pins
set pixel_pin_pitch 0.864
set pin_layer_horizontal M6
set pin_layer_vertical M7
set clock_pin_spacing 2.16

# Routing and supply layers
set signal_layers M2-M7
set clock_layers M4-M7
set mesh_width 2.0
set sram_strap_pitch 2.16

# Placement
set place_density 0.65

# Scan: core chain 2i + j continues tile i's core chain j through the top's
# own core flops, and the ring chain continues the last tile's ring chain
set scan_lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage *sync*.meta*
set scan_band_height 10.8

# Clock tree
# SLVT buffers take the tree's latency from about 450 to 360 ps, and with it
# the spread that the 5% derates open between its branches
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 30
# The register tree's skew bound and the buffers ahead of its root are the
# speed grade's (TOP_CLOCK_MAX_SKEW and TOP_CLOCK_DELAY_BUFFERS in make).
# At 1.125 GHz a 30 ps bound let the builder spend skew on purpose until a
# setup path launched 31.8 ps after its capture, over the clock report's
# 27 ps; at 20 ps it stays under. At 1.2 GHz two buffers left the SRAMs
# 11.8 ps ahead of the registers at sign-off, under the 28 ps floor.
set register_clock_max_skew [expr {[info exists ::env(TOP_CLOCK_MAX_SKEW)] && $::env(TOP_CLOCK_MAX_SKEW) ne "" ? $::env(TOP_CLOCK_MAX_SKEW) : $clock_max_skew}]
set ring_clock_max_skew 15
set hold_repair_margin 6

# SRAM clock pins, which take a tree of their own
set sram_clock_pins {clk rclk wclk}
# Buffers between the clock port and the register tree's root, which keep
# the SRAM clocks' lead over the registers now that each SRAM clock pin sits
# behind a clock gate (the specification's section Clock tree)
set register_clock_delay [lrepeat [expr {[info exists ::env(TOP_CLOCK_DELAY_BUFFERS)] && $::env(TOP_CLOCK_DELAY_BUFFERS) ne "" ? $::env(TOP_CLOCK_DELAY_BUFFERS) : 2}] BUFx12f_ASAP7_75t_SL]

# Hold margin on the paths between the levels, on top of the SDC's 8 ps,
# since the tile's views come from its clock stage
set clock_hold_uncertainty 8
set level_hold_margin 30

# Add the hold margin between the levels: at the tiles' clock pins, which
# capture the top's data, and at the top's registers that capture a
# tile's output; scan outputs leave the tiles' own lockup latches
proc add_level_hold_margin {} {
  global tile_master clock_hold_uncertainty level_hold_margin
  set tiles [get_cells -hierarchical * -filter "ref_name == $tile_master"]
  set captures [get_pins -of_objects $tiles -filter "is_clock"]
  set outputs [get_pins -of_objects $tiles -filter "direction == output && name !~ scan_*"]
  set ends [get_fanout -from $outputs -endpoints_only]
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell ne "" && [get_property $cell ref_name] ne $tile_master} {
      lappend captures {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $level_hold_margin}] $captures
  puts "clock: [llength $captures] clock pins between the levels get $level_hold_margin ps more hold"
}

# Routing
# A quarter of each layer's tracks held back, as the platform does
set route_adjustment 0.25
set filler_cells [concat {*}[lmap flavour {L SL R} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
