// Tile feeder stage

module top_feeder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       beat_valid,
  input  logic       beat_first,
  input  logic       beat_apply,
  input  logic [9:0] beat_left,
  input  logic [9:0] beat_right,

  output logic       row_valid,
  output logic       row_first,
  output logic       cfg_apply,
  output logic [9:0] row_left,
  output logic [9:0] row_right
);

  // Register the strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      cfg_apply <= 1'b0;
    end else begin
      row_valid <= beat_valid;
      row_first <= beat_first;
      cfg_apply <= beat_apply;
    end
  end

  // Register the samples
  always_ff @(posedge clk) begin
    row_left <= beat_left;
    row_right <= beat_right;
  end

endmodule
