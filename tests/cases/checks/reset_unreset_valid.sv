// Reset check bad input: a tile whose est_valid register has no reset

module pdaf_tile (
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

  // Holds its unknown start value whatever the reset
  always_ff @(posedge clk_core) begin
    est_valid <= est_valid | row_valid;
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  assign est_data = '0;
  assign ring_out_data = '0;
  assign scan_core_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
