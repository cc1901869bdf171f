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

  logic               restart;
  logic signed [26:0] kept_n;
  logic [14:0]        kept_c;

  // Drop the old state on a restart, so that a state never written since reset
  // cannot reach the result through the sum in a four-state simulation
  assign restart = (e == 3'd0);
  assign kept_n = restart ? 27'sd0 : state_n;
  assign kept_c = restart ? 15'd0 : state_c;

  // Step both sums; the states stay in range, so the sums cannot wrap
  assign next_n = kept_n - (kept_n >>> e) + (input_n >>> e);
  assign next_c = kept_c - (kept_c >> e) + (input_c >> e);

endmodule
