// Konstanz-PDAF top level

module pdaf_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  input  logic [159:0] s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tlast,
  input  logic         s_axis_pix_tuser,
  output logic         s_axis_pix_tready,

  output logic [63:0]  m_axis_est_tdata,
  output logic         m_axis_est_tvalid,
  output logic         m_axis_est_tlast,
  output logic         m_axis_est_tuser,
  input  logic         m_axis_est_tready,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_core_in,
  output logic [15:0]  scan_core_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out
);

  // Control plane
  logic            core_rst_n;
  logic [7:0]      tile_rst_core_n;
  logic [7:0]      tile_rst_ring_n;
  logic [8:0][15:0] ring_data;
  logic [8:0]      ring_valid;
  logic            commit_waiting;
  logic            cfg_apply;
  logic            apply_set;
  logic [1:0][3:0] cfg_edge_shift;
  logic [1:0][2:0] cfg_smooth_h;
  logic [1:0][2:0] cfg_smooth_v;
  logic [14:0]     status_word;

  top_control u_control (
    .clk_core             (clk_core),
    .clk_ring             (clk_ring),
    .rst_core_n           (rst_core_n),
    .rst_ring_n           (rst_ring_n),
    .core_rst_n           (core_rst_n),
    .tile_rst_core_n      (tile_rst_core_n),
    .tile_rst_ring_n      (tile_rst_ring_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .tiles_ring_in_data   (ring_data[0]),
    .tiles_ring_in_valid  (ring_valid[0]),
    .tiles_ring_out_data  (ring_data[8]),
    .tiles_ring_out_valid (ring_valid[8]),
    .commit_waiting       (commit_waiting),
    .cfg_apply            (cfg_apply),
    .apply_set            (apply_set),
    .cfg_edge_shift       (cfg_edge_shift),
    .cfg_smooth_h         (cfg_smooth_h),
    .cfg_smooth_v         (cfg_smooth_v),
    .status_word          (status_word)
  );

  // Input stage
  logic         beat_valid;
  logic         beat_first;
  logic         beat_apply;
  logic [159:0] beat_data;
  logic         window_valid;
  logic         window_first;
  logic         window_set;
  logic         group_end;
  logic [8:0]   group_end_count;
  logic         group_end_set;
  logic         group_end_frame_first;
  logic         group_end_malformed;
  logic         group_started;
  logic         group_released;
  logic [8:0]   released_count;
  logic         group_left;
  logic         left_set;

  top_input_stage u_input_stage (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .pixel_data            (s_axis_pix_tdata),
    .pixel_valid           (s_axis_pix_tvalid),
    .pixel_last            (s_axis_pix_tlast),
    .pixel_user            (s_axis_pix_tuser),
    .pixel_ready           (s_axis_pix_tready),
    .beat_valid            (beat_valid),
    .beat_first            (beat_first),
    .beat_apply            (beat_apply),
    .beat_data             (beat_data),
    .window_valid          (window_valid),
    .window_first          (window_first),
    .window_set            (window_set),
    .group_end             (group_end),
    .group_end_count       (group_end_count),
    .group_end_set         (group_end_set),
    .group_end_frame_first (group_end_frame_first),
    .group_end_malformed   (group_end_malformed),
    .group_started         (group_started),
    .group_released        (group_released),
    .released_count        (released_count),
    .group_left            (group_left),
    .left_set              (left_set),
    .commit_waiting        (commit_waiting),
    .cfg_apply             (cfg_apply),
    .apply_set             (apply_set),
    .status_word           (status_word)
  );

  // Feeders and tiles
  logic [7:0]       est_valid;
  logic [7:0][31:0] est_data;
  logic [8:0]       scan_ring;
  logic [7:0][1:0]  tile_scan_core_out;

  assign scan_ring[0] = scan_ring_in;

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic       row_valid;
    logic       row_first;
    logic       row_apply;
    logic [9:0] row_left;
    logic [9:0] row_right;

    top_feeder u_feeder (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .beat_valid (beat_valid),
      .beat_first (beat_first),
      .beat_apply (beat_apply),
      .beat_left  (beat_data[20 * tile +: 10]),
      .beat_right (beat_data[20 * tile + 10 +: 10]),
      .row_valid  (row_valid),
      .row_first  (row_first),
      .cfg_apply  (row_apply),
      .row_left   (row_left),
      .row_right  (row_right)
    );

    pdaf_tile u_tile (
      .clk_core       (clk_core),
      .clk_ring       (clk_ring),
      .rst_core_n     (tile_rst_core_n[tile]),
      .rst_ring_n     (tile_rst_ring_n[tile]),
      .row_valid      (row_valid),
      .row_first      (row_first),
      .cfg_apply      (row_apply),
      .row_left       (row_left),
      .row_right      (row_right),
      .est_valid      (est_valid[tile]),
      .est_data       (est_data[tile]),
      .ring_in_data   (ring_data[tile]),
      .ring_in_valid  (ring_valid[tile]),
      .ring_out_data  (ring_data[tile + 1]),
      .ring_out_valid (ring_valid[tile + 1]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_core_in   (scan_core_in[2 * tile +: 2]),
      .scan_core_out  (tile_scan_core_out[tile]),
      .scan_ring_in   (scan_ring[tile]),
      .scan_ring_out  (scan_ring[tile + 1])
    );
  end

  // Scan outputs stay low until the chains are stitched
  assign scan_core_out = 16'd0;
  assign scan_ring_out = 1'b0;

  // Collector
  logic               row_valid;
  logic [2:0]         row_index;
  logic [2:0]         row_class;
  logic signed [19:0] row_weighted;
  logic [7:0]         row_confidence;
  logic signed [11:0] row_depth;
  logic [2:0]         row_flags;
  logic [3:0]         row_texture;

  top_collector u_collector (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .window_valid   (window_valid),
    .window_first   (window_first),
    .window_set     (window_set),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .cfg_edge_shift (cfg_edge_shift),
    .cfg_smooth_h   (cfg_smooth_h),
    .row_valid      (row_valid),
    .row_index      (row_index),
    .row_class      (row_class),
    .row_weighted   (row_weighted),
    .row_confidence (row_confidence),
    .row_depth      (row_depth),
    .row_flags      (row_flags),
    .row_texture    (row_texture)
  );

  // Forward pass
  logic        bank_write;
  logic [2:0]  bank_write_row;
  logic [8:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic        group_push;
  logic [8:0]  group_count;
  logic        group_set;
  logic        group_frame_first;
  logic        group_malformed;

  top_forward_pass u_forward_pass (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .row_valid             (row_valid),
    .row_index             (row_index),
    .row_class             (row_class),
    .row_weighted          (row_weighted),
    .row_confidence        (row_confidence),
    .row_depth             (row_depth),
    .row_flags             (row_flags),
    .row_texture           (row_texture),
    .group_end             (group_end),
    .group_end_count       (group_end_count),
    .group_end_set         (group_end_set),
    .group_end_frame_first (group_end_frame_first),
    .group_end_malformed   (group_end_malformed),
    .bank_write            (bank_write),
    .bank_write_row        (bank_write_row),
    .bank_write_address    (bank_write_address),
    .bank_write_data       (bank_write_data),
    .group_push            (group_push),
    .group_count           (group_count),
    .group_set             (group_set),
    .group_frame_first     (group_frame_first),
    .group_malformed       (group_malformed)
  );

  // Estimate banks
  logic        bank_read;
  logic [2:0]  bank_read_row;
  logic [8:0]  bank_read_address;
  logic [63:0] bank_read_data;

  top_bank_array u_bank_array (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .write         (bank_write),
    .write_row     (bank_write_row),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read          (bank_read),
    .read_row      (bank_read_row),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  // Back end
  top_back_end u_back_end (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .group_push        (group_push),
    .group_count       (group_count),
    .group_set         (group_set),
    .group_frame_first (group_frame_first),
    .group_malformed   (group_malformed),
    .group_started     (group_started),
    .bank_read         (bank_read),
    .bank_read_row     (bank_read_row),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .group_released    (group_released),
    .released_count    (released_count),
    .group_left        (group_left),
    .left_set          (left_set),
    .cfg_edge_shift    (cfg_edge_shift),
    .cfg_smooth_v      (cfg_smooth_v),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tready (m_axis_est_tready)
  );

endmodule
