// Normalizer: rounded depth sum over weight sum

module top_normalizer (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               run,
  input  logic               in_valid,
  input  logic signed [26:0] in_n,
  input  logic [14:0]        in_c,
  input  logic [7:0]         in_flags,
  output logic               out_valid,
  output logic [15:0]        out_depth,
  output logic               out_zero,
  output logic [7:0]         out_confidence,
  output logic [7:0]         out_flags
);

  // Two quotient bits a stage for the upper 16 of the 17 bits of 2|SN|/SC
  localparam int Stages = 8;

  // One step of a restoring divide: the quotient bit and the new remainder
  function automatic logic [15:0] divide_step(
    input logic [14:0] remainder,
    input logic        next_bit,
    input logic [14:0] divisor
  );
    logic [15:0] shifted;
    // A remainder that stays is below the divisor, so bit 15 is always 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */
    shifted = {remainder, next_bit};
    trial = {1'b0, shifted} - {2'b00, divisor};
    if (trial[16]) begin
      return {1'b0, shifted[14:0]};
    end
    return {1'b1, trial[14:0]};
  endfunction

  logic [Stages:0] valid;
  logic [14:0]     remainder [Stages+1];
  logic [16:0]     work [Stages+1];
  logic [14:0]     divisor [Stages+1];
  logic [9:0]      side [Stages+1];

  logic [26:0] magnitude;
  logic        entry_clock;
  logic [14:0] entry_remainder;
  logic [16:0] entry_work;
  logic [14:0] entry_divisor;
  logic [9:0]  entry_side;

  logic               final_clock;
  logic               final_valid;
  logic signed [17:0] final_value;
  logic               final_zero;
  logic               final_negative;
  logic [7:0]         final_confidence;
  logic [7:0]         final_flags;
  logic               last_bit;
  logic               in_range;

  // Take the magnitude and flag a zero weight. A quotient beyond 17 bits
  // needs no flag, because its top bit then comes out 1 and it saturates.
  assign magnitude = in_n[26] ? 27'(-in_n) : in_n;

  clock_gate u_entry_gate (
    .clk       (clk_core),
    .enable    (run && in_valid),
    .test_mode (test_mode),
    .gated_clk (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_remainder <= 15'(magnitude[26:16]);
    entry_work <= {magnitude[15:0], 1'b0};
    entry_divisor <= in_c;
    entry_side <= {in_n[26], in_c == 15'd0, in_flags};
  end

  assign remainder[0] = entry_remainder;
  assign work[0] = entry_work;
  assign divisor[0] = entry_divisor;
  assign side[0] = entry_side;

  // Divide, two bits a stage
  for (genvar s = 1; s <= Stages; s++) begin : g_stage
    logic        stage_clock;
    logic [15:0] first;
    logic [15:0] second;
    logic [14:0] stage_remainder;
    logic [16:0] stage_work;
    logic [14:0] stage_divisor;
    logic [9:0]  stage_side;

    assign first = divide_step(remainder[s-1], work[s-1][16], divisor[s-1]);
    assign second = divide_step(first[14:0], work[s-1][15], divisor[s-1]);

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (run && valid[s-1]),
      .test_mode (test_mode),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_remainder <= second[14:0];
      stage_work <= {work[s-1][14:0], first[15], second[15]};
      stage_divisor <= divisor[s-1];
      stage_side <= side[s-1];
    end

    assign remainder[s] = stage_remainder;
    assign work[s] = stage_work;
    assign divisor[s] = stage_divisor;
    assign side[s] = stage_side;
  end

  // Take the last bit, round half away from zero and apply the sign
  assign last_bit = ({1'b0, remainder[Stages], 1'b0} >= {2'b00, divisor[Stages]});

  clock_gate u_final_gate (
    .clk       (clk_core),
    .enable    (run && valid[Stages]),
    .test_mode (test_mode),
    .gated_clk (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_value <= ({2'b00, work[Stages][15:0]} ^ {18{side[Stages][9]}}) + 18'(last_bit ^ side[Stages][9]);
    final_negative <= side[Stages][9];
    final_zero <= side[Stages][8];
    final_confidence <= divisor[Stages][14:7];
    final_flags <= side[Stages][7:0];
  end

  // Advance the valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
      final_valid <= 1'b0;
    end else if (run) begin
      valid <= {valid[Stages-1:0], in_valid};
      final_valid <= valid[Stages];
    end
  end

  // Saturate to 16 bits
  assign in_range = (final_value[17:15] == 3'b000) || (final_value[17:15] == 3'b111);

  always_comb begin
    if (final_zero) begin
      out_depth = 16'd0;
    end else if (!in_range) begin
      out_depth = final_negative ? 16'h8000 : 16'h7fff;
    end else begin
      out_depth = final_value[15:0];
    end
  end

  assign out_valid = final_valid;
  assign out_zero = final_zero;
  assign out_confidence = final_confidence;
  assign out_flags = final_flags;

endmodule
