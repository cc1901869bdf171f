// Commit handshake, core side

module commit_core_side (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic apply,
  output logic waiting,
  output logic ack,
  output logic busy
);

  logic request_seen;
  logic armed;

  // Hold the request as seen until the synchronizer shows a real low after reset
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Arm once the request has been seen low since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Acknowledge an apply, release when the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end else if (apply && armed) begin
      ack <= 1'b1;
    end
  end

  // Report that the request is still in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request_seen && armed;
    end
  end

  assign waiting = request_seen && armed && !ack;

endmodule
