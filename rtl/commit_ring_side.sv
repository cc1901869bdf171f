// Commit handshake, ring side

module commit_ring_side (
  input  logic clk,
  input  logic rst_n,
  input  logic commit,
  input  logic ack,
  input  logic busy,
  input  logic core_reset_n,
  output logic request,
  output logic core_running,
  output logic applied,
  output logic locked,
  output logic load_defaults
);

  logic ack_seen;
  logic busy_seen;
  logic deferred;
  logic defaults_due;
  logic idle;
  logic raise;
  logic abort;

  // Bring the core side's levels into the ring domain
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (busy),
    .sync_out (busy_seen)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  assign abort = !core_running;

  assign idle = !request && !ack_seen && !busy_seen;
  assign raise = (commit || deferred) && idle;
  assign applied = request && ack_seen;

  // Keep a commit that cannot raise the request at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else if (abort) begin
      deferred <= 1'b0;
    end else if (raise) begin
      deferred <= 1'b0;
    end else if (commit) begin
      deferred <= 1'b1;
    end
  end

  // Four-phase request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (abort) begin
      request <= 1'b0;
    end else if (applied) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  // Load the defaults after a ring reset, once the core side has let go of the request
  // Waiting for the end of the reset lets the core side's answer to a request that rose just
  // before the reset come back, so a cfg_apply already issued copies the committed values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defaults_due <= 1'b1;
    end else if (!ack_seen && !busy_seen) begin
      defaults_due <= 1'b0;
    end
  end

  assign load_defaults = rst_n && defaults_due && !ack_seen && !busy_seen;
  assign locked = request || deferred || defaults_due;

endmodule
