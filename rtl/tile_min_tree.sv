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

  localparam int LEVELS = $clog2(NSHIFT);
  localparam int P = 1 << LEVELS;
  localparam int FIRST = (NSHIFT + 3) / 4;
  localparam int SECOND = (NSHIFT + 15) / 16;

  logic [2:0] stage_clk;

  logic [13:0] cost0 [P];
  logic [13:0] left0 [P];
  logic [13:0] right0 [P];

  logic        pick1 [P/2];
  logic [13:0] cost1 [P/2];
  logic [13:0] left1 [P/2];
  logic [13:0] right1 [P/2];
  logic        index1 [P/2];

  logic        pick2 [P/4];
  logic [13:0] cost2 [P/4];
  logic [13:0] left2 [P/4];
  logic [13:0] right2 [P/4];
  logic [1:0]  index2 [P/4];

  logic [13:0] first_cost [FIRST];
  logic [13:0] first_left [FIRST];
  logic [13:0] first_right [FIRST];
  logic [1:0]  first_index [FIRST];

  logic [13:0] cost2r [P/4];
  logic [13:0] left2r [P/4];
  logic [13:0] right2r [P/4];
  logic [1:0]  index2r [P/4];

  logic        pick3 [P/8];
  logic [13:0] cost3 [P/8];
  logic [13:0] left3 [P/8];
  logic [13:0] right3 [P/8];
  logic [2:0]  index3 [P/8];

  logic        pick4 [P/16];
  logic [13:0] cost4 [P/16];
  logic [13:0] left4 [P/16];
  logic [13:0] right4 [P/16];
  logic [3:0]  index4 [P/16];

  logic [13:0] second_cost [SECOND];
  logic [13:0] second_left [SECOND];
  logic [13:0] second_right [SECOND];
  logic [3:0]  second_index [SECOND];

  logic [13:0] cost4r [P/16];
  logic [13:0] left4r [P/16];
  logic [13:0] right4r [P/16];
  logic [3:0]  index4r [P/16];

  logic        pick5 [P/32];
  logic [13:0] cost5 [P/32];
  logic [13:0] left5 [P/32];
  logic [13:0] right5 [P/32];
  logic [4:0]  index5 [P/32];

  logic [13:0]       final_cost;
  logic [13:0]       final_left;
  logic [13:0]       final_right;
  logic [LEVELS-1:0] final_index;

  for (genvar s = 0; s < 3; s++) begin : gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (advance[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );
  end

  // Pad the candidates with entries that never win
  always_comb begin
    for (int d = 0; d < P; d++) begin
      cost0[d] = (d < NSHIFT) ? cost[d] : 14'h3fff;
      left0[d] = (d > 0 && d < NSHIFT) ? cost[d-1] : 14'd0;
      right0[d] = (d < NSHIFT - 1) ? cost[d+1] : 14'd0;
    end
  end

  // Compare pairs, ties to the lower index
  always_comb begin
    for (int i = 0; i < P / 2; i++) begin
      pick1[i] = cost0[2*i+1] < cost0[2*i];
      cost1[i] = pick1[i] ? cost0[2*i+1] : cost0[2*i];
      left1[i] = pick1[i] ? left0[2*i+1] : left0[2*i];
      right1[i] = pick1[i] ? right0[2*i+1] : right0[2*i];
      index1[i] = pick1[i];
    end
  end

  always_comb begin
    for (int i = 0; i < P / 4; i++) begin
      pick2[i] = cost1[2*i+1] < cost1[2*i];
      cost2[i] = pick2[i] ? cost1[2*i+1] : cost1[2*i];
      left2[i] = pick2[i] ? left1[2*i+1] : left1[2*i];
      right2[i] = pick2[i] ? right1[2*i+1] : right1[2*i];
      index2[i] = pick2[i] ? {1'b1, index1[2*i+1]} : {1'b0, index1[2*i]};
    end
  end

  // Register the entries that hold a real candidate
  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < FIRST; i++) begin
      first_cost[i] <= cost2[i];
      first_left[i] <= left2[i];
      first_right[i] <= right2[i];
      first_index[i] <= index2[i];
    end
  end

  always_comb begin
    for (int i = 0; i < P / 4; i++) begin
      cost2r[i] = (i < FIRST) ? first_cost[i] : 14'h3fff;
      left2r[i] = (i < FIRST) ? first_left[i] : 14'd0;
      right2r[i] = (i < FIRST) ? first_right[i] : 14'd0;
      index2r[i] = (i < FIRST) ? first_index[i] : 2'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < P / 8; i++) begin
      pick3[i] = cost2r[2*i+1] < cost2r[2*i];
      cost3[i] = pick3[i] ? cost2r[2*i+1] : cost2r[2*i];
      left3[i] = pick3[i] ? left2r[2*i+1] : left2r[2*i];
      right3[i] = pick3[i] ? right2r[2*i+1] : right2r[2*i];
      index3[i] = pick3[i] ? {1'b1, index2r[2*i+1]} : {1'b0, index2r[2*i]};
    end
  end

  always_comb begin
    for (int i = 0; i < P / 16; i++) begin
      pick4[i] = cost3[2*i+1] < cost3[2*i];
      cost4[i] = pick4[i] ? cost3[2*i+1] : cost3[2*i];
      left4[i] = pick4[i] ? left3[2*i+1] : left3[2*i];
      right4[i] = pick4[i] ? right3[2*i+1] : right3[2*i];
      index4[i] = pick4[i] ? {1'b1, index3[2*i+1]} : {1'b0, index3[2*i]};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int i = 0; i < SECOND; i++) begin
      second_cost[i] <= cost4[i];
      second_left[i] <= left4[i];
      second_right[i] <= right4[i];
      second_index[i] <= index4[i];
    end
  end

  always_comb begin
    for (int i = 0; i < P / 16; i++) begin
      cost4r[i] = (i < SECOND) ? second_cost[i] : 14'h3fff;
      left4r[i] = (i < SECOND) ? second_left[i] : 14'd0;
      right4r[i] = (i < SECOND) ? second_right[i] : 14'd0;
      index4r[i] = (i < SECOND) ? second_index[i] : 4'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < P / 32; i++) begin
      pick5[i] = cost4r[2*i+1] < cost4r[2*i];
      cost5[i] = pick5[i] ? cost4r[2*i+1] : cost4r[2*i];
      left5[i] = pick5[i] ? left4r[2*i+1] : left4r[2*i];
      right5[i] = pick5[i] ? right4r[2*i+1] : right4r[2*i];
      index5[i] = pick5[i] ? {1'b1, index4r[2*i+1]} : {1'b0, index4r[2*i]};
    end
  end

  // Take a sixth level for more than 32 candidates
  if (LEVELS == 6) begin : sixth
    logic pick6;
    assign pick6 = cost5[1] < cost5[0];
    assign final_cost = pick6 ? cost5[1] : cost5[0];
    assign final_left = pick6 ? left5[1] : left5[0];
    assign final_right = pick6 ? right5[1] : right5[0];
    assign final_index = pick6 ? {1'b1, index5[1]} : {1'b0, index5[0]};
  end else begin : fifth
    assign final_cost = cost5[0];
    assign final_left = left5[0];
    assign final_right = right5[0];
    assign final_index = index5[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    cost_center <= final_cost;
    cost_left <= final_left;
    cost_right <= final_right;
    index <= final_index;
  end

endmodule
