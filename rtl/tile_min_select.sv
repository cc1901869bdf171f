// Four-way minimum select

module tile_min_select #(
  parameter int WIDTH = 28
) (
  input  logic [3:0][13:0]      cost,
  input  logic [3:0][WIDTH-1:0] payload,
  output logic [13:0]           cost_out,
  output logic [WIDTH-1:0]      payload_out,
  output logic [1:0]            choice
);

  logic lower_pick;
  logic upper_pick;
  logic upper_wins;
  logic [3:0] take;

  // Compare every pair at once, ties to the lower index
  assign lower_pick = cost[1] < cost[0];
  assign upper_pick = cost[3] < cost[2];

  always_comb begin
    case ({upper_pick, lower_pick})
      2'b00: upper_wins = cost[2] < cost[0];
      2'b01: upper_wins = cost[2] < cost[1];
      2'b10: upper_wins = cost[3] < cost[0];
      default: upper_wins = cost[3] < cost[1];
    endcase
  end

  assign take[0] = !upper_wins && !lower_pick;
  assign take[1] = !upper_wins && lower_pick;
  assign take[2] = upper_wins && !upper_pick;
  assign take[3] = upper_wins && upper_pick;
  assign choice = {upper_wins, upper_wins ? upper_pick : lower_pick};

  always_comb begin
    cost_out = '0;
    payload_out = '0;
    for (int i = 0; i < 4; i++) begin
      cost_out = cost_out | (take[i] ? cost[i] : 14'd0);
      payload_out = payload_out | (take[i] ? payload[i] : WIDTH'(0));
    end
  end

endmodule
