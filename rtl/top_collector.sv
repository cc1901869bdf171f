// Estimate collector

module top_collector (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                window_valid,
  input  logic                window_first,
  input  logic                window_set,

  input  logic [7:0]          est_valid,
  input  logic [7:0][31:0]    est_data,

  input  logic [1:0][3:0]     cfg_edge_shift,
  input  logic [1:0][2:0]     cfg_smooth_h,

  output logic                row_valid,
  output logic [2:0]          row_index,
  output logic [2:0]          row_class,
  output logic signed [19:0]  row_weighted,
  output logic [7:0]          row_confidence,
  output logic signed [11:0]  row_depth,
  output logic [2:0]          row_flags,
  output logic [3:0]          row_texture
);

  // Register each tile's estimate in the spine
  // The tile's output pins reach nothing but these flip-flops, which the
  // floorplan fences across from their tile, so the top's side of the
  // path is a wire. The load or shift select comes one cycle later.
  logic [7:0]  spine_valid;
  logic [26:0] spine_word [8];

  always_ff @(posedge clk) begin
    spine_valid <= est_valid;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_spine
    always_ff @(posedge clk) begin
      spine_word[tile] <= est_data[tile][26:0];
    end
  end

  // Queue the group facts of windows in the tiles
  logic [1:0] meta_entry [4];
  logic [2:0] meta_write;
  logic [2:0] meta_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_write <= 3'd0;
      meta_read <= 3'd0;
    end else begin
      meta_write <= meta_write + 3'(window_valid);
      meta_read <= meta_read + 3'(spine_valid[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      meta_entry[meta_write[1:0]] <= {window_set, window_first};
    end
  end

  // Step through the rows of a captured window
  logic       active;
  logic [2:0] row;
  logic       shift;
  logic       first;
  logic       set;

  assign shift = active & (row != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 3'd0;
    end else if (spine_valid[0]) begin
      active <= 1'b1;
      row <= 3'd0;
    end else if (active) begin
      active <= shift;
      row <= row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_valid[0]) begin
      {set, first} <= meta_entry[meta_read[1:0]];
    end
  end

  // Capture each tile estimate and shift it towards row 0
  logic [26:0] capture [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_capture
    always_ff @(posedge clk) begin
      if (spine_valid[tile]) begin
        capture[tile] <= spine_word[tile];
      end else if (shift && tile != 7) begin
        capture[tile] <= capture[(tile + 1) % 8];
      end
    end
  end

  // Keep the previous window's depths in row order
  logic signed [11:0] previous [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_previous
    always_ff @(posedge clk) begin
      if (active) begin
        previous[slot] <= (slot == 7) ? capture[0][11:0] : previous[(slot + 1) % 8];
      end
    end
  end

  // Form the class and the weighted sample of one row
  logic signed [11:0] depth;
  logic [7:0]         confidence;
  logic [2:0]         edge_class;
  logic signed [19:0] weighted;

  assign depth = capture[0][11:0];
  assign confidence = capture[0][19:12];
  assign weighted = 20'($signed({1'b0, confidence}) * depth);

  top_edge_class u_edge_class (
    .depth_a    (previous[0]),
    .depth_b    (depth),
    .edge_shift (cfg_edge_shift[set]),
    .smooth     (cfg_smooth_h[set]),
    .class_out  (edge_class)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= row;
    row_class <= first ? 3'd0 : edge_class;
    row_weighted <= weighted;
    row_confidence <= confidence;
    row_depth <= depth;
    row_flags <= capture[0][26:24];
    row_texture <= capture[0][23:20];
  end

endmodule
