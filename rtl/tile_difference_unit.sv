// Difference unit

module tile_difference_unit (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        accept,
  input  logic        accumulate,
  input  logic [1:0]  restart,
  input  logic        half_end,
  input  logic [9:0]  sample_a,
  input  logic [9:0]  sample_b,
  output logic [13:0] window_sum
);

  logic        difference_clk;
  logic        accumulator_clk;
  logic        half_clk;
  logic [10:0] difference;
  logic [9:0]  magnitude;
  logic [12:0] base;
  logic [12:0] accumulator;
  logic [12:0] previous_half;

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (difference_clk)
  );

  clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .test_mode (test_mode),
    .gated_clk (accumulator_clk)
  );

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (half_end),
    .test_mode (test_mode),
    .gated_clk (half_clk)
  );

  // Form the absolute difference
  assign difference = {1'b0, sample_a} - {1'b0, sample_b};

  always_ff @(posedge difference_clk) begin
    magnitude <= difference[10] ? (sample_b - sample_a) : difference[9:0];
  end

  // Restart the sum on the first beat of a half, each copy clearing one part
  assign base[6:0] = restart[0] ? 7'd0 : accumulator[6:0];
  assign base[12:7] = restart[1] ? 6'd0 : accumulator[12:7];

  always_ff @(posedge accumulator_clk) begin
    accumulator <= base + 13'(magnitude);
  end

  // Close the window at every half end
  always_ff @(posedge half_clk) begin
    previous_half <= accumulator;
    window_sum <= 14'(previous_half) + 14'(accumulator);
  end

endmodule
