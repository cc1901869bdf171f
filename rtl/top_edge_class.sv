// Edge class between two depths

module top_edge_class (
  input  logic signed [11:0] depth_a,
  input  logic signed [11:0] depth_b,
  input  logic [3:0]         edge_shift,
  input  logic [2:0]         smooth,
  output logic [2:0]         class_out
);

  logic signed [12:0] difference;
  logic [11:0]        magnitude;
  logic [11:0]        shifted;
  logic [2:0]         step;

  // Take the magnitude of the difference
  assign difference = 13'(depth_a) - 13'(depth_b);
  assign magnitude = difference[12] ? 12'(-difference) : difference[11:0];

  // Scale and clamp to 7
  assign shifted = magnitude >> edge_shift;
  assign step = (shifted > 12'd7) ? 3'd7 : shifted[2:0];

  // Subtract from the smoothing limit
  assign class_out = (smooth > step) ? smooth - step : 3'd0;

endmodule
