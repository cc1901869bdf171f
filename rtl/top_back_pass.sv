// Back pass

module top_back_pass (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               run,

  // Group queue head
  input  logic               queue_valid,
  input  logic [7:0]         queue_last_window,
  input  logic               queue_set,
  input  logic               queue_frame_first,
  output logic               queue_take,

  // Estimate banks
  output logic               bank_read,
  output logic [2:0]         bank_read_row,
  output logic [8:0]         bank_read_address,
  input  logic [63:0]        bank_read_data,
  output logic               group_released,
  output logic [8:0]         released_count,

  // Start-state read for the vertical pass
  output logic               start_read,
  output logic [7:0]         start_window,

  // Word at the head of the return buffer
  output logic               word_valid,
  output logic               word_take,
  output logic signed [11:0] word_depth,
  output logic [6:0]         word_flags,
  output logic [2:0]         word_row,
  output logic [7:0]         word_window,
  output logic               word_set,
  output logic               word_fresh,
  output logic               word_use_start,
  output logic               word_restart,

  // Back-pass state of the last word taken
  output logic signed [26:0] back_n,
  output logic [14:0]        back_c
);

  // Group being read
  logic        active;
  logic [2:0]  row;
  logic [7:0]  window;
  logic [8:0]  address;
  logic [8:0]  base;
  logic [8:0]  count;
  logic [8:0]  previous_count;
  logic        first_window;
  logic        final_word;
  logic        frame_first;
  logic        set;

  logic        read_ok;
  logic        issue;
  logic        finish;
  logic        fresh;
  logic        same_window;

  // Return buffer of two words
  localparam int TagWidth = 16;

  logic                tag_valid;
  logic [TagWidth-1:0] tag;
  logic [1:0]          held;
  logic [TagWidth+63:0] arriving;
  logic [TagWidth+63:0] head;
  logic [TagWidth+63:0] spare;
  logic                head_load;
  logic                spare_load;
  logic                head_clock;
  logic                spare_clock;
  logic                word_first_window;
  logic [63:0]         word_data;

  // Rotating store with one entry a row, holding its state and next step
  logic [44:0]        store [8];
  logic               store_clock;
  logic [2:0]         step;
  logic [2:0]         stored_step;
  logic signed [26:0] state_n;
  logic [14:0]        state_c;
  logic signed [26:0] next_n;
  logic [14:0]        next_c;

  // Issue a read only where the return buffer will have room for it even if
  // the pipeline stalls in the cycle the word arrives
  always_comb begin
    unique case (held)
      2'd0:    read_ok = 1'b1;
      2'd1:    read_ok = run || !tag_valid;
      default: read_ok = run && !tag_valid;
    endcase
  end

  assign issue = active && read_ok;
  assign finish = issue && final_word;
  assign queue_take = queue_valid && (!active || finish);

  assign bank_read = issue;
  assign bank_read_row = row;
  assign bank_read_address = address;

  // Start row 0 fresh at a frame start and beyond the previous group's windows
  assign fresh = frame_first || ({1'b0, window} >= previous_count);

  // A one-window group follows a window of the same index, whose row 7 is
  // still in flight, so its row 0 takes that result instead of the SRAM
  assign same_window = (count == 9'd1) && !fresh;

  assign start_read = issue && (row == 3'd0) && !fresh && !same_window;
  assign start_window = window;

  // Load a group, then step through its words
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= '0;
      count <= '0;
      previous_count <= '0;
    end else if (queue_take) begin
      active <= 1'b1;
      final_word <= 1'b0;
      row <= 3'd0;
      window <= queue_last_window;
      address <= base + 9'(queue_last_window);
      base <= base + 9'(queue_last_window) + 9'd1;
      count <= 9'(queue_last_window) + 9'd1;
      previous_count <= count;
      first_window <= 1'b1;
      frame_first <= queue_frame_first;
      set <= queue_set;
    end else if (issue) begin
      final_word <= (window == 8'd0) && (row == 3'd6);
      row <= row + 3'd1;
      if (row == 3'd7) begin
        window <= window - 8'd1;
        address <= address - 9'd1;
        first_window <= 1'b0;
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // Release the group's bank words once its last word is read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      group_released <= 1'b0;
    end else begin
      group_released <= finish;
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      released_count <= count;
    end
  end

  // Tag the word in flight
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_ff @(posedge clk_core) begin
    tag <= {row, window, set, fresh, start_read, (row == 3'd0) && fresh, first_window};
  end

  // Capture each returning word in the head register when that is free or
  // moving on, and otherwise in the spare. A word never arrives with both full.
  assign word_valid = (held != 2'd0);
  assign word_take = run && word_valid;
  assign arriving = {tag, bank_read_data};
  assign head_load = (tag_valid && ((held == 2'd0) || word_take)) || (word_take && (held == 2'd2));
  assign spare_load = tag_valid && (held == 2'd1) && !word_take;

  clock_gate u_head_gate (
    .clk       (clk_core),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= (held == 2'd2) ? spare : arriving;
  end

  clock_gate u_spare_gate (
    .clk       (clk_core),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= arriving;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held + 2'(tag_valid) - 2'(word_take);
    end
  end

  assign word_data = head[63:0];
  assign word_depth = word_data[53:42];
  assign word_flags = word_data[63:57];
  assign {word_row, word_window, word_set, word_fresh, word_use_start, word_restart, word_first_window} = head[TagWidth+63:64];

  // Update the row's state. The state is cleared at a group's first window,
  // where the step is 0, so an entry not written since power-up never
  // reaches the result.
  assign step = store[0][2:0];
  assign state_n = word_first_window ? 27'sd0 : store[0][44:18];
  assign state_c = word_first_window ? 15'd0 : store[0][17:3];

  top_filter_update u_update (
    .e       (step),
    .state_n (state_n),
    .state_c (state_c),
    .input_n (word_data[26:0]),
    .input_c (word_data[41:27]),
    .next_n  (next_n),
    .next_c  (next_c)
  );

  // Rotate the store by one row for every word taken. Each entry carries the
  // step of its next use, which is 0 after window 0 because a new group
  // follows. Reset clears the steps for the first group.
  assign stored_step = (word_window == 8'd0) ? 3'd0 : word_data[56:54];

  clock_gate u_store_gate (
    .clk       (clk_core),
    .enable    (word_take || !rst_n),
    .test_mode (test_mode),
    .gated_clk (store_clock)
  );

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < 7; i++) begin
      store[i] <= store[i+1];
    end
    store[7] <= {next_n, next_c, stored_step};
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        store[i][2:0] <= 3'd0;
      end
    end
  end

  assign back_n = store[7][44:18];
  assign back_c = store[7][17:3];

endmodule
