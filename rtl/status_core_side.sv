// Status snapshot, core side

module status_core_side #(
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] status,
  output logic             ack,
  output logic [WIDTH-1:0] snapshot
);

  logic request_seen;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Acknowledge a request, release when it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  // Take the snapshot as the acknowledge rises
  // The snapshot has no reset, so a core reset never changes it while the ring side copies it.
  always_ff @(posedge clk) begin
    if (request_seen && !ack) begin
      snapshot <= status;
    end
  end

endmodule
