// Vertical pass

module top_vertical_pass (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               run,
  input  logic [1:0][3:0]    cfg_edge_shift,
  input  logic [1:0][2:0]    cfg_smooth_v,

  // Word from the back pass
  input  logic               word_valid,
  input  logic               word_take,
  input  logic signed [11:0] word_depth,
  input  logic [6:0]         word_flags,
  input  logic [2:0]         word_row,
  input  logic [7:0]         word_window,
  input  logic               word_set,
  input  logic               word_fresh,
  input  logic               word_use_start,
  input  logic               word_restart,
  input  logic signed [26:0] back_n,
  input  logic [14:0]        back_c,

  // Start-state read, issued with the bank read of row 0
  input  logic               start_read,
  input  logic [7:0]         start_window,

  // Vertical state of each row
  output logic               vertical_valid,
  output logic signed [26:0] vertical_n,
  output logic [14:0]        vertical_c,
  output logic [7:0]         vertical_flags
);

  logic        start_pending;
  logic        start_odd;
  logic [53:0] start_state;
  logic        start_clock;
  logic [63:0] read_data [2];
  logic        write;

  logic signed [11:0] neighbour_depth;
  logic [2:0]  edge_class;

  logic        take_clock;
  logic        stage_valid;
  logic [2:0]  stage_step;
  logic        stage_use_start;
  logic        stage_restart;
  logic [11:0] stage_depth;
  logic [7:0]  stage_window;
  logic [2:0]  stage_row;
  logic [7:0]  stage_flags;

  logic               update_clock;
  logic               update;
  logic signed [26:0] previous_n;
  logic [14:0]        previous_c;
  logic signed [26:0] next_n;
  logic [14:0]        next_c;
  logic [11:0]        result_depth;
  logic [7:0]         result_window;
  logic [2:0]         result_row;

  // Keep even windows in state memory 0 and odd windows in memory 1
  assign write = run && vertical_valid && (result_row == 3'd7);

  for (genvar i = 0; i < 2; i++) begin : g_state
    sram_1r1w_128x64 u_state (
      .clk           (clk_core),
      .test_mode     (test_mode),
      .read_enable   (start_read && (start_window[0] == 1'(i))),
      .read_address  (start_window[7:1]),
      .read_data     (read_data[i]),
      .write_enable  (write && (result_window[0] == 1'(i))),
      .write_address (result_window[7:1]),
      .write_data    ({10'd0, result_depth, vertical_c, vertical_n})
    );
  end

  // Capture row 0's start state the cycle after the read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= start_read;
    end
  end

  always_ff @(posedge clk_core) begin
    start_odd <= start_window[0];
  end

  clock_gate u_start_gate (
    .clk       (clk_core),
    .enable    (start_pending),
    .test_mode (test_mode),
    .gated_clk (start_clock)
  );

  always_ff @(posedge start_clock) begin
    start_state <= start_odd ? read_data[1][53:0] : read_data[0][53:0];
  end

  // Classify the edge to the row above, or to the previous group's row 7
  assign neighbour_depth = word_use_start ? start_state[53:42] : stage_depth;

  top_edge_class u_class (
    .depth_a    (neighbour_depth),
    .depth_b    (word_depth),
    .edge_shift (cfg_edge_shift[word_set]),
    .smooth     (cfg_smooth_v[word_set]),
    .class_out  (edge_class)
  );

  // Register the word, whose depth also serves the next row's class
  clock_gate u_take_gate (
    .clk       (clk_core),
    .enable    (word_take),
    .test_mode (test_mode),
    .gated_clk (take_clock)
  );

  always_ff @(posedge take_clock) begin
    stage_step <= word_restart ? 3'd0 : edge_class;
    stage_use_start <= word_use_start;
    stage_restart <= word_restart;
    stage_depth <= word_depth;
    stage_window <= word_window;
    stage_row <= word_row;
    stage_flags <= {word_flags[6:3], word_fresh, word_flags[2:0]};
  end

  // Step the vertical state, a one-cycle loop from row to row. A fresh start
  // clears the state, so the loop never carries an unknown from power-up.
  always_comb begin
    if (stage_use_start) begin
      previous_n = start_state[26:0];
      previous_c = start_state[41:27];
    end else if (stage_restart) begin
      previous_n = '0;
      previous_c = '0;
    end else begin
      previous_n = vertical_n;
      previous_c = vertical_c;
    end
  end

  top_filter_update u_update (
    .e       (stage_step),
    .state_n (previous_n),
    .state_c (previous_c),
    .input_n (back_n),
    .input_c (back_c),
    .next_n  (next_n),
    .next_c  (next_c)
  );

  assign update = run && stage_valid;

  clock_gate u_update_gate (
    .clk       (clk_core),
    .enable    (update),
    .test_mode (test_mode),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock) begin
    vertical_n <= next_n;
    vertical_c <= next_c;
    result_depth <= stage_depth;
    result_window <= stage_window;
    result_row <= stage_row;
    vertical_flags <= stage_flags;
  end

  // Advance the valid bits
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      vertical_valid <= 1'b0;
    end else if (run) begin
      stage_valid <= word_valid;
      vertical_valid <= stage_valid;
    end
  end

endmodule
