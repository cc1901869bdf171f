// Confidence divide

module tile_confidence_divider (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        prepare,
  input  logic        start,
  input  logic [1:0]  load,
  input  logic [14:0] sharpness,
  input  logic [13:0] cost_center,
  input  logic [11:0] noise,
  output logic [7:0]  quotient
);

  logic        prepare_clk;
  logic        start_clk;
  logic [14:0] floor_sum;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [16:0] doubled;
  logic [15:0] reduced;
  logic        quotient_bit;
  logic [15:0] remainder_next;

  clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (prepare),
    .test_mode (test_mode),
    .gated_clk (prepare_clk)
  );

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (start_clk)
  );

  // Add B and NOISE a cycle ahead of SHARP
  always_ff @(posedge prepare_clk) begin
    floor_sum <= 15'(cost_center) + 15'(noise);
  end

  always_ff @(posedge start_clk) begin
    divisor <= 16'(sharpness) + 16'(floor_sum);
  end

  // Divide SHARP by SHARP + B + NOISE for eight fraction bits. When B and
  // NOISE are both 0 every step sets its bit, which gives the saturated 255.
  assign doubled = {remainder, 1'b0};
  assign quotient_bit = doubled >= 17'(divisor);
  assign reduced = 16'(doubled - 17'(divisor));
  assign remainder_next = quotient_bit ? reduced : doubled[15:0];

  // Step every cycle, the quotient is complete eight steps after the load
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      remainder[b] <= load[b / 8] ? ((b < 15) ? sharpness[b % 15] : 1'b0) : remainder_next[b];
    end
    quotient <= {quotient[6:0], quotient_bit};
  end

endmodule
