// Correlator tile datapath

module tile_datapath #(
  parameter int NSHIFT = 32
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             row_valid,
  input  logic             row_first,
  input  logic [9:0]       row_left,
  input  logic [9:0]       row_right,
  input  logic             row_set,
  input  logic [1:0][11:0] cfg_noise,
  input  logic [1:0][13:0] cfg_texture_min,
  output logic             est_valid,
  output logic [31:0]      est_data,
  output logic             current_set,
  output logic [8:0]       row_windows
);

  localparam int H = NSHIFT / 2;
  localparam int WMIN = (H + 7) / 8;
  localparam int IW = $clog2(NSHIFT);

  // Size the broadcast copies. A load or sample copy serves five
  // multiplexers, because synthesis can spend up to three of its pins on one.
  localparam int UNITS_PER_LEFT = 6;
  localparam int LEFT_COPIES = NSHIFT / UNITS_PER_LEFT + 1;
  localparam int SHARE = 5;
  localparam int RIGHT_SOURCES = (NSHIFT + SHARE - 1) / SHARE;
  localparam int LEFT_SOURCES = (H + LEFT_COPIES + SHARE) / SHARE;
  localparam int LOADS = (10 * (NSHIFT + H + LEFT_COPIES - 1) + SHARE - 1) / SHARE;
  localparam int FIRST_INPUTS = (LOADS + 15) / 16;
  localparam int UNIT_GROUPS = (NSHIFT + 16) / 16;
  localparam int RESTART_GROUPS = (NSHIFT + 8) / 8;

  // Tile input flip-flops, row_first once for every 16 load copies
  logic                  in_valid;
  logic [FIRST_INPUTS:0] in_first;
  logic [9:0]            in_left;
  logic [9:0]            in_right;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= row_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_first <= {(FIRST_INPUTS + 1){row_first}};
    in_left <= row_left;
    in_right <= row_right;
  end

  // Locate the beat in its row
  logic       row_start;
  logic [2:0] phase;
  logic [2:0] halves;
  logic [2:0] beat_phase;
  logic [2:0] beat_halves;
  logic       half_last;
  logic       window_done;
  logic       window_partial;

  assign row_start = in_valid && in_first[FIRST_INPUTS];
  assign beat_phase = row_start ? 3'd0 : phase;
  assign beat_halves = row_start ? 3'd0 : halves;
  assign half_last = beat_phase == 3'd7;
  assign window_done = in_valid && half_last && (beat_halves > 3'(WMIN));
  assign window_partial = 8 * int'(beat_halves) < NSHIFT + 7;

  // Count beats and halves. The half count stops at 7, past every window
  // that is partial or not emitted.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 3'd0;
      halves <= 3'd0;
      row_windows <= 9'd0;
      current_set <= 1'b0;
    end else if (in_valid) begin
      phase <= beat_phase + 3'd1;
      halves <= (half_last && beat_halves != 3'd7) ? beat_halves + 3'd1 : beat_halves;
      row_windows <= row_start ? 9'd0 : row_windows + 9'(window_done);
      current_set <= row_start ? row_set : current_set;
    end
  end

  // Hold the window's flags. Windows end at least eight cycles apart, so a
  // register loaded once a window may be read up to eight cycles later.
  logic window_set;
  logic window_partial_held;

  always_ff @(posedge clk_core) begin
    if (window_done) begin
      window_set <= current_set;
      window_partial_held <= window_partial;
    end
  end

  // Broadcast registers
  logic [LOADS-1:0]              load;
  logic [RIGHT_SOURCES-1:0][9:0] right_sample;
  logic [LEFT_SOURCES-1:0][9:0]  left_sample;
  logic                          line_accept;
  logic                          restart_source;
  logic                          half_source;
  logic [UNIT_GROUPS-1:0]        unit_accept;
  logic                          accumulate_relay;
  logic [RESTART_GROUPS-1:0]     restart_relay;
  logic                          half_relay;
  logic [UNIT_GROUPS-1:0]        unit_accumulate;
  logic [NSHIFT:0][1:0]          unit_restart;
  logic                          half_delay;
  logic [UNIT_GROUPS-1:0]        unit_half_end;

  always_ff @(posedge clk_core) begin
    for (int j = 0; j < LOADS; j++) begin
      load[j] <= in_first[j / 16];
    end
    right_sample <= {RIGHT_SOURCES{in_right}};
    left_sample <= {LEFT_SOURCES{in_left}};
    restart_source <= beat_phase == 3'd0;
    restart_relay <= {RESTART_GROUPS{restart_source}};
    for (int u = 0; u <= NSHIFT; u++) begin
      unit_restart[u] <= {2{restart_relay[u / 8]}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_accept <= 1'b0;
      half_source <= 1'b0;
      unit_accept <= '0;
      accumulate_relay <= 1'b0;
      half_relay <= 1'b0;
      unit_accumulate <= '0;
      half_delay <= 1'b0;
      unit_half_end <= '0;
    end else begin
      line_accept <= in_valid;
      half_source <= in_valid && half_last;
      unit_accept <= {UNIT_GROUPS{line_accept}};
      accumulate_relay <= line_accept;
      half_relay <= half_source;
      unit_accumulate <= {UNIT_GROUPS{accumulate_relay}};
      half_delay <= half_relay;
      unit_half_end <= {UNIT_GROUPS{half_delay}};
    end
  end

  // Delay lines
  logic [NSHIFT-1:0][9:0]      right_tap;
  logic [LEFT_COPIES-1:0][9:0] left_tap;
  logic [9:0]                  left_previous;

  tile_delay_lines #(
    .NSHIFT        (NSHIFT),
    .LEFT_COPIES   (LEFT_COPIES),
    .RIGHT_SOURCES (RIGHT_SOURCES),
    .LEFT_SOURCES  (LEFT_SOURCES),
    .LOADS         (LOADS),
    .SHARE         (SHARE)
  ) u_lines (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .accept        (line_accept),
    .load          (load),
    .right_sample  (right_sample),
    .left_sample   (left_sample),
    .right_tap     (right_tap),
    .left_tap      (left_tap),
    .left_previous (left_previous)
  );

  // Difference units
  logic [NSHIFT-1:0][13:0] cost;

  for (genvar d = 0; d < NSHIFT; d++) begin : unit
    tile_difference_unit u_unit (
      .clk        (clk_core),
      .test_mode  (test_mode),
      .accept     (unit_accept[d / 16]),
      .accumulate (unit_accumulate[d / 16]),
      .restart    (unit_restart[d]),
      .half_end   (unit_half_end[d / 16]),
      .sample_a   (left_tap[d / UNITS_PER_LEFT]),
      .sample_b   (right_tap[d]),
      .window_sum (cost[d])
    );
  end

  // Window strobe, one bit a cycle from the last beat
  logic [19:1] valid;
  logic [1:0]  offset_load;
  logic [1:0]  confidence_load;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[18:1], window_done};
    end
  end

  always_ff @(posedge clk_core) begin
    offset_load <= {2{valid[7]}};
    confidence_load <= {2{valid[9]}};
  end

  // Texture
  logic       low_texture;
  logic [3:0] texture_class;

  tile_texture_unit u_texture (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .accept        (unit_accept[NSHIFT / 16]),
    .accumulate    (unit_accumulate[NSHIFT / 16]),
    .restart       (unit_restart[NSHIFT]),
    .half_end      (unit_half_end[NSHIFT / 16]),
    .advance       (valid[5]),
    .sample        (left_tap[LEFT_COPIES-1]),
    .sample_before (left_previous),
    .parameter_set (window_set),
    .texture_min   (cfg_texture_min),
    .low_texture   (low_texture),
    .texture_class (texture_class)
  );

  // Minimum search
  logic [13:0]   cost_left;
  logic [13:0]   cost_center;
  logic [13:0]   cost_right;
  logic [IW-1:0] index;

  tile_min_tree #(
    .NSHIFT (NSHIFT)
  ) u_min (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .advance     (valid[7:5]),
    .cost        (cost),
    .cost_left   (cost_left),
    .cost_center (cost_center),
    .cost_right  (cost_right),
    .index       (index)
  );

  // Offset and depth
  logic [14:0] sharpness;
  logic        range_edge;
  logic [11:0] depth;

  tile_offset_divider #(
    .NSHIFT (NSHIFT)
  ) u_offset (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .start       (valid[8]),
    .load        (offset_load),
    .finish      (valid[16]),
    .cost_left   (cost_left),
    .cost_center (cost_center),
    .cost_right  (cost_right),
    .index       (index),
    .sharpness   (sharpness),
    .range_edge  (range_edge),
    .depth       (depth)
  );

  // Flags past the divides
  logic       flags_clk;
  logic       result_clk;
  logic [1:0] back_set;
  logic       back_partial;
  logic       back_low_texture;
  logic [3:0] back_class;
  logic       result_partial;
  logic       result_low_texture;
  logic [3:0] result_class;

  clock_gate u_flags_gate (
    .clk       (clk_core),
    .enable    (valid[8]),
    .test_mode (test_mode),
    .gated_clk (flags_clk)
  );

  clock_gate u_result_gate (
    .clk       (clk_core),
    .enable    (valid[16]),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge flags_clk) begin
    back_set <= {2{window_set}};
    back_partial <= window_partial_held;
    back_low_texture <= low_texture;
    back_class <= texture_class;
  end

  always_ff @(posedge result_clk) begin
    result_partial <= back_partial;
    result_low_texture <= back_low_texture;
    result_class <= back_class;
  end

  // Confidence
  logic [11:0] noise;
  logic [7:0]  confidence;

  // Select NOISE with two copies of the set
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      noise[b] = cfg_noise[back_set[b / 6]][b];
    end
  end

  tile_confidence_divider u_confidence (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .prepare     (valid[9]),
    .start       (valid[10]),
    .load        (confidence_load),
    .sharpness   (sharpness),
    .cost_center (cost_center),
    .noise       (noise),
    .quotient    (confidence)
  );

  // Tile output flip-flops, cleared through their gate during reset
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk_core),
    .enable    (valid[19] || !rst_n),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= valid[19];
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      est_data[26:0] <= '0;
    end else begin
      est_data[26] <= result_partial;
      est_data[25] <= result_low_texture;
      est_data[24] <= range_edge;
      est_data[23:20] <= result_class;
      // Confidence 0 for a range-edge, low-texture or partial window
      est_data[19:12] <= (range_edge || result_low_texture || result_partial) ? 8'd0 : confidence;
      est_data[11:0] <= depth;
    end
  end

  assign est_data[31:27] = 5'd0;

endmodule
