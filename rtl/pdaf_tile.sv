// Correlator tile

module pdaf_tile #(
  parameter int NSHIFT = pdaf_pkg::NSHIFT
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        row_valid,
  input  logic        row_first,
  input  logic        cfg_apply,
  input  logic [9:0]  row_left,
  input  logic [9:0]  row_right,
  output logic        est_valid,
  output logic [31:0] est_data,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_core_in,
  output logic [1:0]  scan_core_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  logic             core_rst_n;
  logic             row_set;
  logic [1:0][11:0] cfg_noise;
  logic [1:0][13:0] cfg_texture_min;
  logic             current_set;
  logic [8:0]       row_windows;
  logic [3:0]       unused_scan_inputs;

  // Datapath
  tile_datapath #(
    .NSHIFT (NSHIFT)
  ) u_datapath (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_left        (row_left),
    .row_right       (row_right),
    .row_set         (row_set),
    .cfg_noise       (cfg_noise),
    .cfg_texture_min (cfg_texture_min),
    .est_valid       (est_valid),
    .est_data        (est_data),
    .current_set     (current_set),
    .row_windows     (row_windows)
  );

  // Ring node, parameter sets and resets
  tile_control u_control (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .core_rst_n      (core_rst_n),
    .cfg_apply       (cfg_apply),
    .row_set         (row_set),
    .cfg_noise       (cfg_noise),
    .cfg_texture_min (cfg_texture_min),
    .current_set     (current_set),
    .row_windows     (row_windows),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid)
  );

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_core_out = 2'b00;
  assign scan_ring_out = 1'b0;
  assign unused_scan_inputs = {scan_en, scan_core_in, scan_ring_in};

endmodule
