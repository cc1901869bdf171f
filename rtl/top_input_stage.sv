// Pixel input stage

module top_input_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [159:0] pixel_data,
  input  logic         pixel_valid,
  input  logic         pixel_last,
  input  logic         pixel_user,
  output logic         pixel_ready,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_apply,
  output logic [159:0] beat_data,

  output logic         window_valid,
  output logic         window_first,
  output logic         window_set,

  output logic         group_end,
  output logic [8:0]   group_end_count,
  output logic         group_end_set,
  output logic         group_end_frame_first,
  output logic         group_end_malformed,

  input  logic         group_started,
  input  logic         group_released,
  input  logic [8:0]   released_count,
  input  logic         group_left,
  input  logic         left_set,

  input  logic         commit_waiting,
  output logic         cfg_apply,
  output logic         apply_set,
  output logic [14:0]  status_word
);

  // Window geometry, all derived from the tile's shift count
  localparam int NSHIFT = pdaf_pkg::NSHIFT;
  localparam int HALF_RANGE = NSHIFT / 2;
  localparam int WMIN = (HALF_RANGE + 7) / 8;
  localparam int MAXWIN = 256;
  localparam int CMAX = 8 * (MAXWIN + 1 + WMIN);
  localparam int FIRST_WINDOW_BEAT = 8 * WMIN + 15;

  localparam int BANK_WORDS = 512;
  localparam int QUEUE_ENTRIES = 80;

  // Pin-side group state
  logic        expect_first;
  logic        discarding;
  logic [11:0] beat_count;
  logic        window_next;
  logic        first_window_next;
  logic [9:0]  held_words;
  logic [6:0]  reserved;

  logic        accept;
  logic        start;
  logic        cont;
  logic        window_after_step;
  logic        first_window_after_step;
  logic        window_after;
  logic        first_window_after;
  logic        held_step;
  logic        reserve_step;
  logic [9:0]  held_base;
  logic [6:0]  reserve_base;
  logic        held_full;
  logic        queue_full;

  assign accept = pixel_valid & pixel_ready;
  assign start = accept & (pixel_user | expect_first);
  assign cont = accept & ~pixel_user & ~expect_first & ~discarding;

  // Classify the beat after the next count
  assign window_after_step = (beat_count[2:0] == 3'd6) & (beat_count >= 12'(FIRST_WINDOW_BEAT - 1));
  assign first_window_after_step = (beat_count == 12'(FIRST_WINDOW_BEAT - 1));

  // Classify the next beat as a continuation of the open group
  always_comb begin
    window_after = window_next;
    first_window_after = first_window_next;
    if (accept) begin
      window_after = ~pixel_user & ~expect_first & ~discarding & ~pixel_last & window_after_step;
      first_window_after = ~pixel_user & ~expect_first & ~discarding & ~pixel_last & first_window_after_step;
    end
  end

  // Count held words and queue reservations
  // A group reserves its entry at its first window rather than at its end, since
  // a TUSER beat can close it at any time and TREADY cannot wait to see TUSER.
  assign held_step = accept & window_next & ~pixel_user;
  assign reserve_step = accept & first_window_next & ~pixel_user;
  assign held_base = held_words - (group_released ? 10'(released_count) : 10'd0);
  assign reserve_base = reserved - 7'(group_started);

  // Hold back a window beat on a full bank, and every beat on a full queue
  always_comb begin
    held_full = (held_base >= 10'(BANK_WORDS));
    queue_full = (reserve_base >= 7'(QUEUE_ENTRIES));
    if (held_step) begin
      held_full = (held_base >= 10'(BANK_WORDS - 1));
    end
    if (reserve_step) begin
      queue_full = (reserve_base >= 7'(QUEUE_ENTRIES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_ready <= 1'b0;
      expect_first <= 1'b1;
      discarding <= 1'b0;
      beat_count <= 12'd0;
      window_next <= 1'b0;
      first_window_next <= 1'b0;
      held_words <= 10'd0;
      reserved <= 7'd0;
    end else begin
      pixel_ready <= ~(window_after & held_full) & ~queue_full;
      window_next <= window_after;
      first_window_next <= first_window_after;
      held_words <= held_base + 10'(held_step);
      reserved <= reserve_base + 7'(reserve_step);

      if (start) begin
        beat_count <= 12'd1;
        expect_first <= pixel_last;
        discarding <= 1'b0;
      end else if (cont) begin
        beat_count <= beat_count + 12'd1;
        if (pixel_last) begin
          expect_first <= 1'b1;
        end else if (beat_count == 12'(CMAX - 1)) begin
          discarding <= 1'b1;
        end
      end else if (accept & discarding & pixel_last) begin
        expect_first <= 1'b1;
        discarding <= 1'b0;
      end
    end
  end

  // Register the beat next to the pins
  logic       beat_user;
  logic       beat_window;
  logic       beat_cut;
  logic       beat_last;
  logic       beat_long;
  logic       beat_single;
  logic [2:0] beat_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_user <= 1'b0;
      beat_window <= 1'b0;
      beat_cut <= 1'b0;
      beat_last <= 1'b0;
      beat_long <= 1'b0;
      beat_single <= 1'b0;
    end else begin
      beat_valid <= start | cont;
      beat_first <= start;
      beat_user <= start & pixel_user;
      beat_window <= cont & window_next;
      beat_cut <= start & pixel_user & ~expect_first & ~discarding;
      beat_last <= cont & pixel_last;
      beat_long <= cont & ~pixel_last & (beat_count == 12'(CMAX - 1));
      beat_single <= start & pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pixel_data;
    beat_position <= beat_count[2:0];
  end

  // Close the open group
  logic [8:0] window_count;
  logic       old_end;
  logic [8:0] old_windows;
  logic       old_dropped;
  logic [2:0] old_length;
  logic       old_odd;

  assign old_end = beat_cut | beat_last | beat_long;
  assign old_windows = window_count + 9'(beat_window);
  assign old_dropped = old_end & (old_windows == 9'd0);
  assign old_length = beat_cut ? beat_position : beat_position + 3'd1;
  assign old_odd = (beat_cut | beat_last) & (old_length != 3'd0);

  // Decide the set of a new group
  // After an apply, ignore commit_waiting until it has been seen low, because
  // the control plane lowers it only two cycles after the pulse.
  logic       current_set;
  logic       apply_armed;
  logic [6:0] groups_in_set [2];
  logic       other_set_free;
  logic       new_set;

  assign other_set_free = (groups_in_set[~current_set] == 7'd0);
  assign beat_apply = beat_first & commit_waiting & apply_armed & other_set_free;
  assign new_set = current_set ^ beat_apply;

  // Track the frame start
  logic frame_pending;
  logic frame_pending_after;
  logic group_frame_first;

  assign frame_pending_after = frame_pending & ~(old_end & ~old_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 9'd0;
      current_set <= 1'b0;
      apply_armed <= 1'b1;
      frame_pending <= 1'b1;
      group_frame_first <= 1'b0;
      cfg_apply <= 1'b0;
      apply_set <= 1'b0;
    end else begin
      cfg_apply <= beat_apply;
      if (beat_apply) begin
        apply_set <= new_set;
        apply_armed <= 1'b0;
      end else if (!commit_waiting) begin
        apply_armed <= 1'b1;
      end

      frame_pending <= frame_pending_after | beat_user;
      if (beat_first) begin
        window_count <= 9'd0;
        current_set <= new_set;
        group_frame_first <= frame_pending_after | beat_user;
      end else begin
        window_count <= old_windows;
      end
    end
  end

  // Count the groups of each set still in the block
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic enter;
    logic drop;
    logic leave;

    assign enter = beat_first & ~beat_single & (new_set == 1'(set));
    assign drop = old_dropped & (current_set == 1'(set));
    assign leave = group_left & (left_set == 1'(set));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        groups_in_set[set] <= 7'd0;
      end else begin
        groups_in_set[set] <= groups_in_set[set] + 7'(enter) - 7'(drop) - 7'(leave);
      end
    end
  end

  // Hand each window to the collector
  assign window_valid = beat_window;
  assign window_first = (window_count == 9'd0);
  assign window_set = current_set;

  // Report a closed group with windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_end <= 1'b0;
    end else begin
      group_end <= old_end & ~old_dropped;
    end
  end

  always_ff @(posedge clk) begin
    group_end_count <= old_windows;
    group_end_set <= current_set;
    group_end_frame_first <= group_frame_first;
    group_end_malformed <= old_odd | beat_cut | beat_long;
  end

  // Keep the status bits
  logic [3:0] sticky;
  logic [8:0] last_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 4'd0;
      last_count <= 9'd0;
    end else begin
      sticky[0] <= sticky[0] | old_odd | beat_single;
      sticky[1] <= sticky[1] | old_dropped | beat_single;
      sticky[2] <= sticky[2] | beat_long;
      sticky[3] <= sticky[3] | beat_cut;
      if (beat_single) begin
        last_count <= 9'd0;
      end else if (old_end) begin
        last_count <= old_windows;
      end
    end
  end

  assign status_word = {last_count, commit_waiting, current_set, sticky};

endmodule
