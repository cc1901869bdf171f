// Parabolic offset and depth

module tile_offset_divider #(
  parameter int NSHIFT = 32
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      start,
  input  logic [1:0]                load,
  input  logic                      finish,
  input  logic [13:0]               cost_left,
  input  logic [13:0]               cost_center,
  input  logic [13:0]               cost_right,
  input  logic [$clog2(NSHIFT)-1:0] index,
  output logic [14:0]               sharpness,
  output logic                      range_edge,
  output logic [11:0]               depth
);

  localparam int H = NSHIFT / 2;
  localparam int IW = $clog2(NSHIFT);

  logic          start_clk;
  logic          finish_clk;
  logic [14:0]   slope;
  logic          slope_negative;
  logic [13:0]   slope_magnitude;
  logic [14:0]   curvature;
  logic          negative;
  logic          edge_held;
  logic [IW-1:0] index_held;
  logic [15:0]   remainder;
  logic [14:0]   reduced;
  logic          quotient_bit;
  logic [15:0]   remainder_next;
  logic [6:0]    quotient;
  logic [6:0]    rounded;
  logic [5:0]    half_rounded;
  logic [5:0]    offset;
  logic [6:0]    signed_offset;
  logic [11:0]   center;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish),
    .test_mode (test_mode),
    .gated_clk (finish_clk)
  );

  // Form NUM and SHARP from the three costs
  assign slope = {1'b0, cost_left} - {1'b0, cost_right};
  assign slope_negative = slope[14];
  assign slope_magnitude = slope_negative ? (cost_right - cost_left) : slope[13:0];
  assign curvature = 15'({1'b0, cost_left} + {1'b0, cost_right} - {cost_center, 1'b0});

  always_ff @(posedge start_clk) begin
    sharpness <= curvature;
    negative <= slope_negative;
    edge_held <= (index == IW'(0)) || (index == IW'(NSHIFT - 1));
    index_held <= index;
  end

  // Divide |NUM| by DEN, one quotient bit a cycle. Comparing the remainder
  // with SHARP before it is doubled is the same test as with DEN after.
  assign quotient_bit = remainder >= 16'(sharpness);
  assign reduced = 15'(remainder - 16'(sharpness));
  assign remainder_next = quotient_bit ? {reduced, 1'b0} : {remainder[14:0], 1'b0};

  // Step every cycle, Q is complete seven steps after the load
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      remainder[b] <= load[b / 8] ? ((b < 14) ? slope_magnitude[b % 14] : 1'b0) : remainder_next[b];
    end
    quotient <= {quotient[5:0], quotient_bit};
  end

  // Round to nearest, ties away from zero, and place the offset
  assign rounded = quotient + 7'd1;
  assign half_rounded = 6'(rounded >> 1);
  assign offset = edge_held ? 6'd0 : half_rounded;
  assign signed_offset = negative ? {1'b0, offset} : -{1'b0, offset};
  assign center = 12'(H - int'(index_held)) << 6;

  always_ff @(posedge finish_clk) begin
    range_edge <= edge_held;
    depth <= center + {{5{signed_offset[6]}}, signed_offset};
  end

endmodule
