// Forward filter pass

module top_forward_pass (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               row_valid,
  input  logic [2:0]         row_index,
  input  logic [2:0]         row_class,
  input  logic signed [19:0] row_weighted,
  input  logic [7:0]         row_confidence,
  input  logic signed [11:0] row_depth,
  input  logic [2:0]         row_flags,
  input  logic [3:0]         row_texture,

  input  logic               group_end,
  input  logic [8:0]         group_end_count,
  input  logic               group_end_set,
  input  logic               group_end_frame_first,
  input  logic               group_end_malformed,

  output logic               bank_write,
  output logic [2:0]         bank_write_row,
  output logic [8:0]         bank_write_address,
  output logic [63:0]        bank_write_data,

  output logic               group_push,
  output logic [8:0]         group_count,
  output logic               group_set,
  output logic               group_frame_first,
  output logic               group_malformed
);

  // Rotate the row states so the next row is always at slot 0
  logic signed [26:0] state_n [8];
  logic [14:0]        state_c [8];
  logic signed [26:0] next_n;
  logic [14:0]        next_c;

  top_filter_update u_update (
    .e       (row_class),
    .state_n (state_n[0]),
    .state_c (state_c[0]),
    .input_n ({row_weighted, 7'd0}),
    .input_c ({row_confidence, 7'd0}),
    .next_n  (next_n),
    .next_c  (next_c)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_state
    always_ff @(posedge clk) begin
      if (row_valid) begin
        if (slot == 7) begin
          state_n[slot] <= next_n;
          state_c[slot] <= next_c;
        end else begin
          state_n[slot] <= state_n[(slot + 1) % 8];
          state_c[slot] <= state_c[(slot + 1) % 8];
        end
      end
    end
  end

  // Register the rest of the bank word
  logic [11:0] word_depth;
  logic [2:0]  word_class;
  logic [2:0]  word_flags;
  logic [3:0]  word_texture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
    end else begin
      bank_write <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_row <= row_index;
    word_depth <= row_depth;
    word_class <= row_class;
    word_flags <= row_flags;
    word_texture <= row_texture;
  end

  assign bank_write_data = {word_texture, word_flags, word_class, word_depth, state_c[7], state_n[7]};

  // Advance the write address after row 7
  logic window_written;

  assign window_written = bank_write & (bank_write_row == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_address <= 9'd0;
    end else if (window_written) begin
      bank_write_address <= bank_write_address + 9'd1;
    end
  end

  // Queue closed groups until their last window is written
  // The push leaves two cycles after the last word reaches the banks, so a
  // write held back by a read is in the SRAM before the back pass can read it.
  logic [11:0] ended [2];
  logic [1:0]  ended_write;
  logic [1:0]  ended_read;
  logic [11:0] head;
  logic        head_valid;
  logic [8:0]  written;
  logic        push_now;

  assign head = ended[ended_read[0]];
  assign head_valid = (ended_write != ended_read);
  assign push_now = head_valid & (written == head[8:0]);

  always_ff @(posedge clk) begin
    if (group_end) begin
      ended[ended_write[0]] <= {group_end_malformed, group_end_frame_first, group_end_set, group_end_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_write <= 2'd0;
      ended_read <= 2'd0;
      written <= 9'd0;
      group_push <= 1'b0;
    end else begin
      ended_write <= ended_write + 2'(group_end);
      ended_read <= ended_read + 2'(push_now);
      written <= written - (push_now ? head[8:0] : 9'd0) + 9'(window_written);
      group_push <= push_now;
    end
  end

  always_ff @(posedge clk) begin
    if (push_now) begin
      {group_malformed, group_frame_first, group_set, group_count} <= head;
    end
  end

endmodule
