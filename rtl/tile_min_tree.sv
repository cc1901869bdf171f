// Minimum search

module tile_min_tree #(
  parameter int NSHIFT = 32
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic [2:0]                advance,
  input  logic [NSHIFT-1:0][13:0]   cost,
  output logic [13:0]               cost_left,
  output logic [13:0]               cost_center,
  output logic [13:0]               cost_right,
  output logic [$clog2(NSHIFT)-1:0] index
);

  localparam int IW = $clog2(NSHIFT);
  localparam int FIRST = (NSHIFT + 3) / 4;
  localparam int SECOND = (NSHIFT + 15) / 16;
  localparam logic [13:0] NEVER = 14'h3fff;

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (advance[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // Pair each candidate with its neighbours. Pads cost the most and sit
  // above every real index, so they lose even a tie.
  logic [4*FIRST-1:0][13:0] leaf_cost;
  logic [4*FIRST-1:0][27:0] leaf_payload;

  always_comb begin
    for (int d = 0; d < 4 * FIRST; d++) begin
      leaf_cost[d] = (d < NSHIFT) ? cost[d] : NEVER;
      leaf_payload[d][27:14] = (d > 0 && d < NSHIFT) ? cost[d-1] : 14'd0;
      leaf_payload[d][13:0] = (d < NSHIFT - 1) ? cost[d+1] : 14'd0;
    end
  end

  // First two levels
  logic [FIRST-1:0][13:0] first_cost;
  logic [FIRST-1:0][27:0] first_payload;
  logic [FIRST-1:0][1:0]  first_choice;
  logic [FIRST-1:0][13:0] first_cost_q;
  logic [FIRST-1:0][27:0] first_payload_q;
  logic [1:0]             first_choice_q [FIRST];

  for (genvar i = 0; i < FIRST; i++) begin : first
    tile_min_select #(
      .WIDTH (28)
    ) u_select (
      .cost        (leaf_cost[4*i+3:4*i]),
      .payload     (leaf_payload[4*i+3:4*i]),
      .cost_out    (first_cost[i]),
      .payload_out (first_payload[i]),
      .choice      (first_choice[i])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < FIRST; i++) begin
      first_cost_q[i] <= first_cost[i];
      first_payload_q[i] <= first_payload[i];
    end
  end

  // Register a choice bit only where a real candidate can set it. Elsewhere
  // the pads hold it at 0 and it needs no flip-flop.
  for (genvar i = 0; i < FIRST; i++) begin : first_index
    for (genvar b = 0; b < 2; b++) begin : choice_bit
      if (NSHIFT - 4 * i > b + 1) begin : held
        always_ff @(posedge stage_clk[0]) begin
          first_choice_q[i][b] <= first_choice[i][b];
        end
      end else begin : fixed
        assign first_choice_q[i][b] = first_choice[i][b];
      end
    end
  end

  // Second two levels
  logic [4*SECOND-1:0][13:0] middle_cost;
  logic [4*SECOND-1:0][29:0] middle_payload;
  logic [SECOND-1:0][13:0]   second_cost;
  logic [SECOND-1:0][29:0]   second_payload;
  logic [SECOND-1:0][1:0]    second_choice;
  logic [SECOND-1:0][13:0]   second_cost_q;
  logic [SECOND-1:0][29:0]   second_payload_q;
  logic [1:0]                second_choice_q [SECOND];

  always_comb begin
    for (int i = 0; i < 4 * SECOND; i++) begin
      middle_cost[i] = (i < FIRST) ? first_cost_q[i] : NEVER;
      middle_payload[i] = (i < FIRST) ? {first_payload_q[i], first_choice_q[i]} : 30'd0;
    end
  end

  for (genvar i = 0; i < SECOND; i++) begin : second
    tile_min_select #(
      .WIDTH (30)
    ) u_select (
      .cost        (middle_cost[4*i+3:4*i]),
      .payload     (middle_payload[4*i+3:4*i]),
      .cost_out    (second_cost[i]),
      .payload_out (second_payload[i]),
      .choice      (second_choice[i])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < SECOND; i++) begin
      second_cost_q[i] <= second_cost[i];
      second_payload_q[i] <= second_payload[i];
    end
  end

  for (genvar i = 0; i < SECOND; i++) begin : second_index
    for (genvar b = 0; b < 2; b++) begin : choice_bit
      if (FIRST - 4 * i > b + 1) begin : held
        always_ff @(posedge stage_clk[1]) begin
          second_choice_q[i][b] <= second_choice[i][b];
        end
      end else begin : fixed
        assign second_choice_q[i][b] = second_choice[i][b];
      end
    end
  end

  // Last levels
  logic [3:0][13:0] last_cost;
  logic [3:0][31:0] last_payload;
  logic [13:0]      final_cost;
  logic [31:0]      final_payload;
  logic [1:0]       final_choice;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      last_cost[i] = (i < SECOND) ? second_cost_q[i] : NEVER;
      last_payload[i] = (i < SECOND) ? {second_payload_q[i][29:2], second_choice_q[i], second_payload_q[i][1:0]} : 32'd0;
    end
  end

  tile_min_select #(
    .WIDTH (32)
  ) u_last (
    .cost        (last_cost),
    .payload     (last_payload),
    .cost_out    (final_cost),
    .payload_out (final_payload),
    .choice      (final_choice)
  );

  always_ff @(posedge stage_clk[2]) begin
    cost_center <= final_cost;
    cost_left <= final_payload[31:18];
    cost_right <= final_payload[17:4];
    index <= IW'({final_choice, final_payload[3:0]});
  end

endmodule
