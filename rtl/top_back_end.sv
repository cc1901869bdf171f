// Top back end: back pass, vertical pass, normalizer and output

module top_back_end (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              group_push,
  input  logic [8:0]        group_count,
  input  logic              group_set,
  input  logic              group_frame_first,
  input  logic              group_malformed,
  output logic              group_started,
  output logic              bank_read,
  output logic [2:0]        bank_read_row,
  output logic [8:0]        bank_read_address,
  input  logic [63:0]       bank_read_data,
  output logic              group_released,
  output logic [8:0]        released_count,
  output logic              group_left,
  output logic              left_set,
  input  logic [1:0][3:0]   cfg_edge_shift,
  input  logic [1:0][2:0]   cfg_smooth_v,
  output logic [63:0]       m_axis_est_tdata,
  output logic              m_axis_est_tvalid,
  output logic              m_axis_est_tlast,
  output logic              m_axis_est_tuser,
  input  logic              m_axis_est_tready
);

  // Every stage after the return buffer advances together while run is
  // high, and a word in the output's skid register lowers it
  logic               run;

  logic               queue_valid;
  logic [7:0]         queue_last_window;
  logic               queue_set;
  logic               queue_frame_first;
  logic               queue_malformed;
  logic               queue_take;

  logic               start_read;
  logic [7:0]         start_window;

  logic               word_valid;
  logic               word_take;
  logic signed [11:0] word_depth;
  logic [6:0]         word_flags;
  logic [2:0]         word_row;
  logic [7:0]         word_window;
  logic               word_set;
  logic               word_fresh;
  logic               word_use_start;
  logic               word_restart;
  logic signed [26:0] back_n;
  logic [14:0]        back_c;

  logic               vertical_valid;
  logic signed [26:0] vertical_n;
  logic [14:0]        vertical_c;
  logic [7:0]         vertical_flags;

  logic               normal_valid;
  logic [15:0]        normal_depth;
  logic               normal_zero;
  logic [7:0]         normal_confidence;
  logic [7:0]         normal_flags;

  top_group_queue u_queue (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .push             (group_push),
    .push_last_window (8'(group_count - 9'd1)),
    .push_set         (group_set),
    .push_frame_first (group_frame_first),
    .push_malformed   (group_malformed),
    .take             (queue_take),
    .head_valid       (queue_valid),
    .head_last_window (queue_last_window),
    .head_set         (queue_set),
    .head_frame_first (queue_frame_first),
    .head_malformed   (queue_malformed)
  );

  // Report each group the back pass starts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_started <= 1'b0;
    end else begin
      group_started <= queue_take;
    end
  end

  top_back_pass u_back (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .run               (run),
    .queue_valid       (queue_valid),
    .queue_last_window (queue_last_window),
    .queue_set         (queue_set),
    .queue_frame_first (queue_frame_first),
    .queue_take        (queue_take),
    .bank_read         (bank_read),
    .bank_read_row     (bank_read_row),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .group_released    (group_released),
    .released_count    (released_count),
    .start_read        (start_read),
    .start_window      (start_window),
    .word_valid        (word_valid),
    .word_take         (word_take),
    .word_depth        (word_depth),
    .word_flags        (word_flags),
    .word_row          (word_row),
    .word_window       (word_window),
    .word_set          (word_set),
    .word_fresh        (word_fresh),
    .word_use_start    (word_use_start),
    .word_restart      (word_restart),
    .back_n            (back_n),
    .back_c            (back_c)
  );

  top_vertical_pass u_vertical (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run            (run),
    .cfg_edge_shift (cfg_edge_shift),
    .cfg_smooth_v   (cfg_smooth_v),
    .word_valid     (word_valid),
    .word_take      (word_take),
    .word_depth     (word_depth),
    .word_flags     (word_flags),
    .word_row       (word_row),
    .word_window    (word_window),
    .word_set       (word_set),
    .word_fresh     (word_fresh),
    .word_use_start (word_use_start),
    .word_restart   (word_restart),
    .back_n         (back_n),
    .back_c         (back_c),
    .start_read     (start_read),
    .start_window   (start_window),
    .vertical_valid (vertical_valid),
    .vertical_n     (vertical_n),
    .vertical_c     (vertical_c),
    .vertical_flags (vertical_flags)
  );

  top_normalizer u_normalizer (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run            (run),
    .in_valid       (vertical_valid),
    .in_n           (vertical_n),
    .in_c           (vertical_c),
    .in_flags       (vertical_flags),
    .out_valid      (normal_valid),
    .out_depth      (normal_depth),
    .out_zero       (normal_zero),
    .out_confidence (normal_confidence),
    .out_flags      (normal_flags)
  );

  top_output_stage u_output (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .run               (run),
    .group_start       (queue_take),
    .group_last_window (queue_last_window),
    .group_set         (queue_set),
    .group_malformed   (queue_malformed),
    .group_frame_first (queue_frame_first),
    .in_valid          (normal_valid),
    .in_depth          (normal_depth),
    .in_zero           (normal_zero),
    .in_confidence     (normal_confidence),
    .in_flags          (normal_flags),
    .group_left        (group_left),
    .left_set          (left_set),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tready (m_axis_est_tready)
  );

endmodule
