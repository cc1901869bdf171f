// Recursive filter update

module top_filter_update (
  input  logic [2:0]         e,
  input  logic signed [26:0] state_n,
  input  logic [14:0]        state_c,
  input  logic signed [26:0] input_n,
  input  logic [14:0]        input_c,
  output logic signed [26:0] next_n,
  output logic [14:0]        next_c
);

  // Step both sums; the states stay in range, so the sums cannot wrap
  assign next_n = state_n - (state_n >>> e) + (input_n >>> e);
  assign next_c = state_c - (state_c >> e) + (input_c >> e);

endmodule
