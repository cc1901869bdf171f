// Status snapshot, ring side

module status_ring_side #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ack,
  input  logic [WIDTH-1:0] snapshot,
  output logic             request,
  output logic [WIDTH-1:0] status
);

  logic ack_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Request a new snapshot as soon as the last handshake has returned to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (ack_seen) begin
      request <= 1'b0;
    end else begin
      request <= 1'b1;
    end
  end

  // Copy the snapshot once its acknowledge is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (request && ack_seen) begin
      status <= snapshot;
    end
  end

endmodule
