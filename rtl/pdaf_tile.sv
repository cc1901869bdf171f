// Correlator tile

module pdaf_tile #(
  parameter int NSHIFT = 32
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

endmodule
