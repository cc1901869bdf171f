// Tile ring node and parameter sets

module tile_control (
  input  logic             clk_core,
  input  logic             clk_ring,
  input  logic             rst_core_n,
  input  logic             rst_ring_n,
  output logic             core_rst_n,
  input  logic             cfg_apply,
  output logic             row_set,
  output logic [1:0][11:0] cfg_noise,
  output logic [1:0][13:0] cfg_texture_min,
  input  logic             current_set,
  input  logic [8:0]       row_windows,
  input  logic [15:0]      ring_in_data,
  input  logic             ring_in_valid,
  output logic [15:0]      ring_out_data,
  output logic             ring_out_valid
);

  localparam logic [6:0] ADDRESS_NOISE = 7'h00;
  localparam logic [6:0] ADDRESS_TEXTURE_MIN = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;

  localparam logic [11:0] DEFAULT_NOISE = 12'd64;
  localparam logic [13:0] DEFAULT_TEXTURE_MIN = 14'd64;

  logic        ring_rst_n;

  logic        commit_header;
  logic [1:0]  commit_status;
  logic        locked;
  logic [6:0]  header_address;
  logic        header_readable;
  logic        header_writable;
  logic [6:0]  access_address;
  logic [14:0] read_data;
  logic        write_enable;
  logic [14:0] write_data;
  logic        unused_write_open;
  logic [2:0]  unused_write_bits;
  logic        unused_applied;
  logic        unused_waiting;

  logic        commit_request;
  logic        commit_ack;
  logic        commit_busy;
  logic        core_running;
  logic        load_defaults;

  logic [11:0] noise;
  logic [13:0] texture_min;

  logic        status_request;
  logic        status_ack;
  logic [9:0]  status_snapshot;
  logic [9:0]  status;

  logic        apply;
  logic        active_set;

  // Register both resets at the tile edge
  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_n <= rst_ring_n;
  end

  // Ring node
  ring_node #(
    .SERVES_ACCESS (1'b1)
  ) u_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .commit_header   (commit_header),
    .commit_status   (commit_status),
    .locked          (locked),
    .refuse_writes   (1'b0),
    .later_writable  (1'b0),
    .header_address  (header_address),
    .header_readable (header_readable),
    .header_writable (header_writable),
    .access_address  (access_address),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_open      (unused_write_open)
  );

  // Refuse a commit while the core domain is seen in reset
  assign commit_status = core_running ? 2'b00 : 2'b10;

  // Decode the register map
  assign header_writable = header_address == ADDRESS_NOISE || header_address == ADDRESS_TEXTURE_MIN;
  assign header_readable = header_writable || header_address == ADDRESS_STATUS;

  always_comb begin
    case (access_address)
      ADDRESS_NOISE:       read_data = {3'd0, noise};
      ADDRESS_TEXTURE_MIN: read_data = {1'b0, texture_min};
      default:             read_data = {5'd0, status};
    endcase
  end

  // Ignore the bits above each register's width
  assign unused_write_bits = write_data[14:12];

  // Configuration registers
  // They have no reset of their own: a ring reset loads the defaults only once the core side
  // has let go of the request, because a cfg_apply already issued still copies them.
  always_ff @(posedge clk_ring) begin
    if (load_defaults) begin
      noise <= DEFAULT_NOISE;
    end else if (write_enable && access_address == ADDRESS_NOISE) begin
      noise <= write_data[11:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (load_defaults) begin
      texture_min <= DEFAULT_TEXTURE_MIN;
    end else if (write_enable && access_address == ADDRESS_TEXTURE_MIN) begin
      texture_min <= write_data[13:0];
    end
  end

  // Commit handshake
  commit_ring_side u_commit_ring (
    .clk           (clk_ring),
    .rst_n         (ring_rst_n),
    .commit        (commit_header && core_running),
    .ack           (commit_ack),
    .busy          (commit_busy),
    .core_reset_n  (core_rst_n),
    .request       (commit_request),
    .core_running  (core_running),
    .applied       (unused_applied),
    .locked        (locked),
    .load_defaults (load_defaults)
  );

  commit_core_side u_commit_core (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .request (commit_request),
    .apply   (apply),
    .waiting (unused_waiting),
    .ack     (commit_ack),
    .busy    (commit_busy)
  );

  // Status snapshot
  status_core_side #(
    .WIDTH (10)
  ) u_status_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .request  (status_request),
    .status   ({row_windows, current_set}),
    .ack      (status_ack),
    .snapshot (status_snapshot)
  );

  status_ring_side #(
    .WIDTH (10)
  ) u_status_ring (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .ack      (status_ack),
    .snapshot (status_snapshot),
    .request  (status_request),
    .status   (status)
  );

  // Capture cfg_apply at the edge, beside the datapath's row_first
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= cfg_apply;
    end
  end

  assign row_set = active_set ^ apply;

  // Switch to the other set on every apply
  // The tile copies even before its own core side sees the request, because the top offers
  // a commit only after every tile has raised its request and locked its registers.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active_set <= 1'b0;
    end else if (apply) begin
      active_set <= !active_set;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_noise[0] <= DEFAULT_NOISE;
      cfg_noise[1] <= DEFAULT_NOISE;
      cfg_texture_min[0] <= DEFAULT_TEXTURE_MIN;
      cfg_texture_min[1] <= DEFAULT_TEXTURE_MIN;
    end else if (apply) begin
      cfg_noise[!active_set] <= noise;
      cfg_texture_min[!active_set] <= texture_min;
    end
  end

endmodule
