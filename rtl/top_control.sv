// Top ring node, parameter sets and resets

module top_control (
  input  logic              clk_core,
  input  logic              clk_ring,
  input  logic              rst_core_n,
  input  logic              rst_ring_n,
  output logic              core_rst_n,
  output logic [7:0]        tile_rst_core_n,
  output logic [7:0]        tile_rst_ring_n,
  input  logic [15:0]       ring_in_data,
  input  logic              ring_in_valid,
  output logic [15:0]       ring_out_data,
  output logic              ring_out_valid,
  output logic [15:0]       tiles_ring_in_data,
  output logic              tiles_ring_in_valid,
  input  logic [15:0]       tiles_ring_out_data,
  input  logic              tiles_ring_out_valid,
  output logic              commit_waiting,
  input  logic              cfg_apply,
  input  logic              apply_set,
  output logic [1:0][3:0]   cfg_edge_shift,
  output logic [1:0][2:0]   cfg_smooth_h,
  output logic [1:0][2:0]   cfg_smooth_v,
  input  logic [14:0]       status_word
);

  localparam logic [6:0] ADDRESS_EDGE_SHIFT = 7'h00;
  localparam logic [6:0] ADDRESS_SMOOTH_H = 7'h01;
  localparam logic [6:0] ADDRESS_SMOOTH_V = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;

  // The tiles' configuration registers, NOISE and TEXTURE_MIN
  localparam logic [6:0] TILE_ADDRESS_NOISE = 7'h00;
  localparam logic [6:0] TILE_ADDRESS_TEXTURE_MIN = 7'h01;

  localparam logic [3:0] DEFAULT_EDGE_SHIFT = 4'd4;
  localparam logic [2:0] DEFAULT_SMOOTH_H = 3'd3;
  localparam logic [2:0] DEFAULT_SMOOTH_V = 3'd3;

  logic        core_reset_synced_n;
  logic        core_local_n;
  logic        ring_reset_synced_n;
  logic        ring_local_n;
  logic        ring_rst_n;

  logic        entry_commit;
  logic [1:0]  entry_status;
  logic        exit_commit;
  logic [1:0]  exit_status;
  logic        locked;
  logic        entry_locked;
  logic        tile_writable;
  logic [6:0]  header_address;
  logic        header_readable;
  logic        header_writable;
  logic [6:0]  access_address;
  logic [14:0] read_data;
  logic        write_enable;
  logic [14:0] write_data;
  logic        unused_write_open;
  logic [10:0] unused_write_bits;
  logic [6:0]  unused_exit_header_address;
  logic [6:0]  unused_exit_access_address;
  logic        unused_exit_write_enable;
  logic [14:0] unused_exit_write_data;
  logic        unused_exit_write_open;

  logic        commit_open;
  logic        commit_request;
  logic        commit_ack;
  logic        commit_busy;
  logic        commit_seen;
  logic        commit_ready;
  logic        core_running;
  logic        applied;
  logic        load_defaults;

  logic [3:0]  edge_shift;
  logic [2:0]  smooth_h;
  logic [2:0]  smooth_v;

  logic        status_request;
  logic        status_ack;
  logic [14:0] status_snapshot;
  logic [14:0] status;

  // Synchronize the core reset and fan it out to the tiles
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (rst_core_n),
    .sync_out (core_reset_synced_n)
  );

  reset_tree u_core_tree (
    .clk     (clk_core),
    .root_n  (core_reset_synced_n),
    .tile_n  (tile_rst_core_n),
    .local_n (core_local_n)
  );

  // Enter reset straight from the synchronizer and leave it with the tiles
  // The early entry lets the input stage drop TREADY at the third edge after the pin falls.
  assign core_rst_n = core_reset_synced_n && core_local_n;

  // Same for the ring reset
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ring_reset_sync (
    .clk      (clk_ring),
    .rst_n    (1'b1),
    .async_in (rst_ring_n),
    .sync_out (ring_reset_synced_n)
  );

  reset_tree u_ring_tree (
    .clk     (clk_ring),
    .root_n  (ring_reset_synced_n),
    .tile_n  (tile_rst_ring_n),
    .local_n (ring_local_n)
  );

  assign ring_rst_n = ring_reset_synced_n && ring_local_n;

  // Entry node, which serves the top's registers
  // While a commit is open it refuses every write to a configuration
  // register, the top's and the tiles': a write taken before the commit
  // entered has passed every node ahead of it, and none can land behind a
  // commit that is already merged or applied.
  assign entry_locked = locked || commit_open;
  assign tile_writable = header_address == TILE_ADDRESS_NOISE || header_address == TILE_ADDRESS_TEXTURE_MIN;

  ring_node #(
    .SERVES_ACCESS (1'b1),
    .LAST_HOP      (4'd8)
  ) u_entry (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .in_data         (ring_in_data),
    .in_valid        (ring_in_valid),
    .out_data        (tiles_ring_in_data),
    .out_valid       (tiles_ring_in_valid),
    .commit_header   (entry_commit),
    .commit_status   (entry_status),
    .locked          (entry_locked),
    .refuse_writes   (commit_open),
    .later_writable  (tile_writable),
    .header_address  (header_address),
    .header_readable (header_readable),
    .header_writable (header_writable),
    .access_address  (access_address),
    .read_data       (read_data),
    .write_enable    (write_enable),
    .write_data      (write_data),
    .write_open      (unused_write_open)
  );

  // Exit node, which only takes the returning commit
  ring_node #(
    .SERVES_ACCESS (1'b0)
  ) u_exit (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .in_data         (tiles_ring_out_data),
    .in_valid        (tiles_ring_out_valid),
    .out_data        (ring_out_data),
    .out_valid       (ring_out_valid),
    .commit_header   (exit_commit),
    .commit_status   (exit_status),
    .locked          (1'b0),
    .refuse_writes   (1'b0),
    .later_writable  (1'b0),
    .header_address  (unused_exit_header_address),
    .header_readable (1'b0),
    .header_writable (1'b0),
    .access_address  (unused_exit_access_address),
    .read_data       (15'd0),
    .write_enable    (unused_exit_write_enable),
    .write_data      (unused_exit_write_data),
    .write_open      (unused_exit_write_open)
  );

  // Merge a commit into one that entered earlier and is not applied yet
  // A merged commit leaves the entry with status 01, so the tiles and the exit pass it by.
  always_comb begin
    if (!core_running) begin
      entry_status = 2'b10;
    end else if (commit_open) begin
      entry_status = 2'b01;
    end else begin
      entry_status = 2'b00;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      commit_open <= 1'b0;
    end else if (!core_running) begin
      commit_open <= 1'b0;
    end else if (entry_commit && !commit_open) begin
      commit_open <= 1'b1;
    end else if (applied) begin
      commit_open <= 1'b0;
    end
  end

  // Raise the top's own request when the commit returns
  assign exit_status = core_running ? 2'b01 : 2'b10;
  assign commit_seen = exit_commit && core_running;

  // Decode the register map
  assign header_writable = header_address == ADDRESS_EDGE_SHIFT || header_address == ADDRESS_SMOOTH_H || header_address == ADDRESS_SMOOTH_V;
  assign header_readable = header_writable || header_address == ADDRESS_STATUS;

  always_comb begin
    case (access_address)
      ADDRESS_EDGE_SHIFT: read_data = {11'd0, edge_shift};
      ADDRESS_SMOOTH_H:   read_data = {12'd0, smooth_h};
      ADDRESS_SMOOTH_V:   read_data = {12'd0, smooth_v};
      default:            read_data = status;
    endcase
  end

  // Ignore the bits above each register's width
  assign unused_write_bits = write_data[14:4];

  // Configuration registers
  // They have no reset of their own: a ring reset loads the defaults only once the core side
  // has let go of the request, because a cfg_apply already issued still copies them.
  always_ff @(posedge clk_ring) begin
    if (load_defaults) begin
      edge_shift <= DEFAULT_EDGE_SHIFT;
    end else if (write_enable && access_address == ADDRESS_EDGE_SHIFT) begin
      edge_shift <= write_data[3:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (load_defaults) begin
      smooth_h <= DEFAULT_SMOOTH_H;
    end else if (write_enable && access_address == ADDRESS_SMOOTH_H) begin
      smooth_h <= write_data[2:0];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (load_defaults) begin
      smooth_v <= DEFAULT_SMOOTH_V;
    end else if (write_enable && access_address == ADDRESS_SMOOTH_V) begin
      smooth_v <= write_data[2:0];
    end
  end

  // Commit handshake
  // No write is open at the top when its commit returns, since the entry refuses writes from
  // the commit's entry on. The top needs no wait for the tiles: a commit counts as new only
  // once the top has seen the acknowledge of the previous one, and it then takes 16 ring
  // cycles to reach tile 7, longer than any tile's handshake takes to return to zero.
  commit_ring_side u_commit_ring (
    .clk           (clk_ring),
    .rst_n         (ring_rst_n),
    .commit        (commit_seen),
    .ack           (commit_ack),
    .busy          (commit_busy),
    .core_reset_n  (core_local_n),
    .request       (commit_request),
    .core_running  (core_running),
    .applied       (applied),
    .locked        (locked),
    .load_defaults (load_defaults)
  );

  commit_core_side u_commit_core (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .request (commit_request),
    .apply   (cfg_apply),
    .waiting (commit_ready),
    .ack     (commit_ack),
    .busy    (commit_busy)
  );

  // Offer the commit to the input stage
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      commit_waiting <= 1'b0;
    end else begin
      commit_waiting <= commit_ready && !cfg_apply;
    end
  end

  // Status snapshot
  status_core_side u_status_core (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .request  (status_request),
    .status   (status_word),
    .ack      (status_ack),
    .snapshot (status_snapshot)
  );

  status_ring_side u_status_ring (
    .clk      (clk_ring),
    .rst_n    (ring_rst_n),
    .ack      (status_ack),
    .snapshot (status_snapshot),
    .request  (status_request),
    .status   (status)
  );

  // Copy the registers into the set that the new group uses
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_edge_shift[0] <= DEFAULT_EDGE_SHIFT;
      cfg_edge_shift[1] <= DEFAULT_EDGE_SHIFT;
      cfg_smooth_h[0] <= DEFAULT_SMOOTH_H;
      cfg_smooth_h[1] <= DEFAULT_SMOOTH_H;
      cfg_smooth_v[0] <= DEFAULT_SMOOTH_V;
      cfg_smooth_v[1] <= DEFAULT_SMOOTH_V;
    end else if (cfg_apply) begin
      cfg_edge_shift[apply_set] <= edge_shift;
      cfg_smooth_h[apply_set] <= smooth_h;
      cfg_smooth_v[apply_set] <= smooth_v;
    end
  end

endmodule
