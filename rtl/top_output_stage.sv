// Output stage: word assembly, skid buffer and stream master

module top_output_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        run,

  // Group started by the back pass
  input  logic        group_start,
  input  logic [7:0]  group_last_window,
  input  logic        group_set,
  input  logic        group_malformed,
  input  logic        group_frame_first,

  // Normalized estimate
  input  logic        in_valid,
  input  logic [15:0] in_depth,
  input  logic        in_zero,
  input  logic [7:0]  in_confidence,
  input  logic [7:0]  in_flags,

  output logic        group_left,
  output logic        left_set,

  output logic [63:0] m_axis_est_tdata,
  output logic        m_axis_est_tvalid,
  output logic        m_axis_est_tlast,
  output logic        m_axis_est_tuser,
  input  logic        m_axis_est_tready
);

  // At most three groups lie between the read and this stage, since each
  // has eight words or more and fifteen stages separate the two
  localparam int Groups = 4;

  logic [26:0] group_entry [Groups];
  logic [1:0]  group_write;
  logic [1:0]  group_read;
  logic [26:0] group_head;
  logic [15:0] group_index;
  logic [15:0] index_next;

  logic        first_word;
  logic [2:0]  row;
  logic [7:0]  window;
  logic [7:0]  window_now;
  logic        last_word;
  logic        consume;

  logic [61:0] word;
  logic [61:0] out_data;
  logic        word_last;
  logic        word_first;

  logic        skid_valid;
  logic [61:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        skid_clock;
  logic        load;
  logic        out_clock;

  // Number the groups of a frame
  assign index_next = group_frame_first ? 16'd0 : group_index + 16'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_index <= '0;
    end else if (group_start) begin
      group_index <= index_next;
    end
  end

  // Keep each started group until its last word is assembled
  for (genvar i = 0; i < Groups; i++) begin : g_group
    logic        group_clock;
    logic [26:0] value;

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (group_start && (group_write == 2'(i))),
      .test_mode (test_mode),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      value <= {group_last_window, index_next, group_set, group_malformed, group_frame_first};
    end

    assign group_entry[i] = value;
  end

  assign group_head = group_entry[group_read];

  // Count rows and windows in the order of the back pass
  assign run = !skid_valid;
  assign consume = run && in_valid;
  assign window_now = first_word ? group_head[26:19] : window;
  assign last_word = (window_now == 8'd0) && (row == 3'd7);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_write <= '0;
      group_read <= '0;
      first_word <= 1'b1;
      row <= '0;
    end else begin
      if (group_start) begin
        group_write <= group_write + 2'd1;
      end
      if (consume) begin
        row <= row + 3'd1;
        first_word <= last_word;
        if (last_word) begin
          group_read <= group_read + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (consume) begin
      window <= (row == 3'd7) ? window_now - 8'd1 : window_now;
    end
  end

  // Assemble the output word without its two zero bits; a word of a
  // malformed group carries no confidence
  assign word = {
    group_head[18:3],
    in_flags[7:4],
    row,
    window_now,
    group_head[2],
    group_head[1],
    in_flags[3],
    in_zero,
    in_flags[2:0],
    group_head[1] ? 8'd0 : in_confidence,
    in_depth
  };
  assign word_last = last_word;
  assign word_first = first_word && group_head[0];

  // Hold a word in the skid register while the stream is stalled
  clock_gate u_skid_gate (
    .clk       (clk_core),
    .enable    (consume && m_axis_est_tvalid && !m_axis_est_tready),
    .test_mode (test_mode),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= word;
    skid_last <= word_last;
    skid_first <= word_first;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (consume) begin
      skid_valid <= 1'b1;
    end
  end

  // Drive the stream from registers. The data sit behind a clock gate, so
  // the late ready input reaches one enable rather than every data bit.
  assign load = !m_axis_est_tvalid || m_axis_est_tready;

  clock_gate u_out_gate (
    .clk       (clk_core),
    .enable    (!rst_n || (load && (skid_valid || consume))),
    .test_mode (test_mode),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_data <= '0;
      m_axis_est_tlast <= 1'b0;
      m_axis_est_tuser <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      m_axis_est_tlast <= skid_last;
      m_axis_est_tuser <= skid_first;
    end else begin
      out_data <= word;
      m_axis_est_tlast <= word_last;
      m_axis_est_tuser <= word_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_axis_est_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_est_tvalid <= skid_valid || consume;
    end
  end

  assign m_axis_est_tdata = {out_data[61:46], 1'b0, out_data[45:31], 1'b0, out_data[30:0]};

  // Report each group as its last word is taken
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_left <= 1'b0;
    end else begin
      group_left <= m_axis_est_tvalid && m_axis_est_tready && m_axis_est_tlast;
    end
  end

  always_ff @(posedge clk_core) begin
    if (m_axis_est_tvalid && m_axis_est_tready && m_axis_est_tlast) begin
      left_set <= out_data[30];
    end
  end

endmodule
