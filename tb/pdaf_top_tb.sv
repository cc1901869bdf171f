// Konstanz-PDAF top-level testbench

module pdaf_top_tb;

  localparam int MAX_BEATS = 90000;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_COMMITS = 64;
  localparam int MAX_GROUPS = 2304;
  localparam int MAXWIN = 256;
  localparam int QUEUE_ENTRIES = 80;
  localparam int TILES = 8;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_WAKE_CYCLES = 8;
  localparam int COMMIT_SETTLE_CYCLES = 16;
  localparam int TREADY_RISE_EDGES = 8;
  localparam int LATE_EDGES = 6;
  localparam int LATENCY_EDGES = 52;
  localparam int RING_GRACE_EDGES = 4;
  localparam int STATUS_AGE_NS = 1000;
  localparam int RING_TIMEOUT = 400;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 4.391;

  // Both streams may still transfer at this many clk_core edges after
  // rst_core_n falls. The bench drives the fall 0.1 ns after a falling edge,
  // so the synchronizer's first sample never misses it and the fourth edge
  // that a late sample allows is not granted here.
  localparam int STREAM_STOP_EDGES = 3;

  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_COMMIT = 2'b10;
  localparam logic [1:0] OP_NONE = 2'b11;
  localparam logic [1:0] STATUS_PENDING = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;

  // Register widths and defaults: top EDGE_SHIFT, SMOOTH_H, SMOOTH_V, then
  // tile NOISE and TEXTURE_MIN
  localparam int TOP_REGISTERS = 3;
  localparam logic [14:0] TOP_MASK [TOP_REGISTERS] = '{15'h000f, 15'h0007, 15'h0007};
  localparam logic [14:0] TOP_DEFAULT [TOP_REGISTERS] = '{15'd4, 15'd3, 15'd3};
  localparam logic [14:0] TILE_MASK [2] = '{15'h0fff, 15'h3fff};
  localparam logic [14:0] TILE_DEFAULT [2] = '{15'd64, 15'd64};

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [159:0] s_axis_pix_tdata = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tuser = 1'b0;
  logic         s_axis_pix_tready;
  logic [63:0]  m_axis_est_tdata;
  logic         m_axis_est_tvalid;
  logic         m_axis_est_tlast;
  logic         m_axis_est_tuser;
  logic         m_axis_est_tready = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_core_out;
  logic         scan_ring_out;

  pdaf_top dut (
    .clk_core          (clk_core),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_est_tdata  (m_axis_est_tdata),
    .m_axis_est_tvalid (m_axis_est_tvalid),
    .m_axis_est_tlast  (m_axis_est_tlast),
    .m_axis_est_tuser  (m_axis_est_tuser),
    .m_axis_est_tready (m_axis_est_tready),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_core_in      (16'h0000),
    .scan_core_out     (scan_core_out),
    .scan_ring_in      (1'b0),
    .scan_ring_out     (scan_ring_out)
  );

  // Clocks
  real period_ns = 0.88889;
  int  core_edge = 0;
  int  ring_edge = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD_NS / 2.0) clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // Error reporting
  int    errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("ERROR at %0t ns, core edge %0d: %s", $realtime, core_edge, message);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", errors, first_error);
      $display("BENCH FAIL");
      $error("top bench failed");
    end
    $finish;
  endtask

  // Watchdog
  int watchdog_edges = 200000;

  always @(posedge clk_core) begin
    if (core_edge > watchdog_edges) begin
      fail($sformatf("watchdog: no finish after %0d core cycles", watchdog_edges));
      finish_bench();
    end
  end

  // Outputs come from flip-flops, so none may change while clk_core is low,
  // when only the bench's inputs move
  always @(s_axis_pix_tready or m_axis_est_tvalid or m_axis_est_tdata or m_axis_est_tlast or m_axis_est_tuser) begin
    if (clk_core === 1'b0 && $realtime > 1.0) fail("a core output changed while clk_core was low");
  end

  always @(ring_out_valid or ring_out_data) begin
    if (clk_ring === 1'b0 && $realtime > RING_PHASE_NS) fail("a ring output changed while clk_ring was low");
  end

  // Case data
  string        case_name;
  logic [31:0]  sizes [0:2];
  logic [161:0] beats [0:MAX_BEATS-1];
  logic [255:0] commits [0:MAX_COMMITS-1];
  logic [65:0]  words [0:MAX_WORDS-1];
  int           beat_count;
  int           word_count;
  int           commit_count;
  int           first_window;
  int           group_count;
  int           group_start [0:MAX_GROUPS-1];
  int           group_length [0:MAX_GROUPS-1];
  int           group_windows [0:MAX_GROUPS-1];
  int           group_first_word [0:MAX_GROUPS-1];
  logic [3:0]   group_reasons [0:MAX_GROUPS-1];
  int           group_of_beat [0:MAX_BEATS-1];
  bit           starts_group [0:MAX_BEATS-1];
  int           commit_of_beat [0:MAX_BEATS-1];
  int           group_of_word [0:MAX_WORDS-1];
  logic [3:0]   case_sticky;
  int           first_window_guess;
  int           whole_words = MAX_WORDS;

  // Split the stream into groups by the input stage's rules for a given
  // first window, and return the number of output words
  function automatic int split_groups(input int first);
    int cmin;
    int cmax;
    int length;
    int total;
    bit discarding;
    cmin = 8 * (first + 2);
    cmax = 8 * (MAXWIN + 1 + first);
    group_count = 0;
    length = 0;
    total = 0;
    discarding = 1'b0;
    for (int i = 0; i < beat_count; i++) begin
      bit last;
      bit user;
      last = beats[i][160];
      user = beats[i][161];
      starts_group[i] = 1'b0;
      group_of_beat[i] = -1;
      if (discarding) begin
        if (!user) begin
          if (last) discarding = 1'b0;
          continue;
        end
        discarding = 1'b0;
      end
      if (user && length > 0) begin
        group_reasons[group_count][3] = 1'b1;
        total += close_group(length, cmin);
        length = 0;
      end
      if (length == 0) begin
        if (group_count >= MAX_GROUPS) return -1;
        group_start[group_count] = i;
        group_reasons[group_count] = 4'b0000;
        starts_group[i] = 1'b1;
      end
      group_of_beat[i] = group_count;
      length++;
      if (last) begin
        total += close_group(length, cmin);
        length = 0;
      end else if (length == cmax) begin
        group_reasons[group_count][2] = 1'b1;
        total += close_group(length, cmin);
        length = 0;
        discarding = 1'b1;
      end
    end
    if (length > 0) return -1;
    return total;
  endfunction

  function automatic int close_group(input int length, input int cmin);
    int windows;
    windows = 0;
    for (int x = 8 * first_window_guess + 15; x < length; x += 8) windows++;
    group_length[group_count] = length;
    group_windows[group_count] = windows;
    if (length % 8 != 0) group_reasons[group_count][0] = 1'b1;
    if (length < cmin) group_reasons[group_count][1] = 1'b1;
    group_count++;
    return 8 * windows;
  endfunction

  // Each group's first word carries its window count and malformed flag
  function automatic bit groups_match_words();
    int word;
    word = 0;
    for (int g = 0; g < group_count; g++) begin
      if (group_windows[g] > 0) begin
        if (words[word][39:32] != 8'(group_windows[g] - 1) || words[word][29] != (group_reasons[g] != 0)) return 1'b0;
      end
      word += 8 * group_windows[g];
    end
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    whole_words = MAX_WORDS;
    folder = {"tests/cases/", name};
    sizes[0] = 'x;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2])) begin
      fail($sformatf("cannot read %s/sizes.hex", folder));
      finish_bench();
    end
    beat_count = sizes[0];
    word_count = sizes[1];
    commit_count = sizes[2];
    if (beat_count < 1 || beat_count > MAX_BEATS || word_count > MAX_WORDS || commit_count > MAX_COMMITS) begin
      fail($sformatf("%s: sizes %0d %0d %0d beyond the bench's arrays", name, beat_count, word_count, commit_count));
      finish_bench();
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/commits.hex"}, commits);
    if (word_count > 0) $readmemh({folder, "/estimates.hex"}, words);
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beats[i])) begin
        fail($sformatf("%s: beat %0d unreadable", name, i));
        finish_bench();
      end
    end

    // The first emitted window follows from the tile's shift count, which
    // the bench finds as the one that gives the case's number of words
    first_window = -1;
    for (int first = 2; first <= 5 && first_window < 0; first++) begin
      first_window_guess = first;
      if (split_groups(first) == word_count && groups_match_words()) first_window = first;
    end
    if (first_window < 0) begin
      fail($sformatf("%s: no group split gives the %0d words of the case", name, word_count));
      finish_bench();
    end
    first_window_guess = first_window;
    void'(split_groups(first_window));
    index_groups();
    $display("case %s: %0d beats in %0d groups, %0d words, %0d commits, first window %0d", name, beat_count, group_count, word_count, commit_count, first_window);
  endtask

  // Number the words of each group and place the commits
  task automatic index_groups();
    int word;
    word = 0;
    case_sticky = 4'b0000;
    for (int g = 0; g < group_count; g++) begin
      group_first_word[g] = word;
      for (int i = 0; i < 8 * group_windows[g]; i++) group_of_word[word + i] = g;
      word += 8 * group_windows[g];
      case_sticky |= group_reasons[g];
    end
    for (int i = 0; i < beat_count; i++) commit_of_beat[i] = -1;
    for (int c = 0; c < commit_count; c++) begin
      int beat;
      beat = commits[c][31:0];
      if (beat >= beat_count || !starts_group[beat]) fail($sformatf("%s: commit %0d at beat %0d, which starts no group", case_name, c, beat));
      else commit_of_beat[beat] = c;
    end
    watchdog_edges = core_edge + 30 * beat_count + 300000;
  endtask

  // Output sink
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SWEEP = 2;
  localparam int SINK_HOLD = 3;

  int   sink_mode = SINK_READY;
  int   next_word = 0;
  int   words_limit = 0;
  int   stall_left = 0;
  int   sweep_target = 0;
  int   sweep_step = 521;
  int   sweep_count = 0;
  int   flip_from_group = MAX_GROUPS;
  int   flip_until_group = MAX_GROUPS;
  bit   held = 1'b0;
  logic [65:0] held_word;
  bit   core_in_reset = 1'b1;
  bit   power_up_done = 1'b0;
  int   core_reset_edge = 0;
  int   core_release_edge = 0;
  bit   tready_risen = 1'b1;
  int   words_checked = 0;

  // Words from whole_words on are known only by their position: TUSER,
  // TLAST, group index, row, window, parameter set and malformed flag
  localparam logic [65:0] POSITION_FIELDS = 66'h3_ffff_07ff_6000_0000;

  function automatic bit word_matches(input logic [65:0] word, input int index);
    if (index >= whole_words) return ((word ^ expected_word(index)) & POSITION_FIELDS) == '0 && !$isunknown(word);
    return word === expected_word(index);
  endfunction

  // Expected word, with the set bit inverted for groups that an extra commit
  // of unchanged values moved to the other set
  function automatic logic [65:0] expected_word(input int index);
    logic [65:0] word;
    int group;
    word = words[index];
    group = group_of_word[index];
    if (group >= flip_from_group && group < flip_until_group) word[30] = ~word[30];
    return word;
  endfunction

  // A group of partial windows carries no weight, so its words must show
  // zero weight wherever the vertical pass starts fresh
  bit partial_group [0:MAX_GROUPS-1];

  task automatic check_partial_group(input logic [65:0] word, input int index);
    int group;
    group = group_of_word[index];
    if (index == group_first_word[group]) partial_group[group] = word[26];
    if (partial_group[group] && word[28] && (word[27] !== 1'b1 || word[23:16] !== 8'd0 || word[15:0] !== 16'd0)) begin
      fail($sformatf("%s word %0d (group %0d): fresh start in a group of partial windows with confidence %0d, depth %0d, zero_weight %b",
                     case_name, index, group, word[23:16], $signed(word[15:0]), word[27]));
    end
  endtask

  always @(negedge clk_core) begin
    logic [65:0] word;
    bit ready;
    word = {m_axis_est_tuser, m_axis_est_tlast, m_axis_est_tdata};

    // Reset rules on both streams: the values seen here meet the next rising
    // edge, which is edge core_edge - core_reset_edge + 1 after the fall
    if (core_in_reset && core_edge - core_reset_edge >= STREAM_STOP_EDGES) begin
      if (s_axis_pix_tready !== 1'b0) fail($sformatf("s_axis_pix_tready %b at edge %0d after rst_core_n fell", s_axis_pix_tready, core_edge - core_reset_edge + 1));
      if (m_axis_est_tvalid !== 1'b0) fail($sformatf("m_axis_est_tvalid %b at edge %0d after rst_core_n fell", m_axis_est_tvalid, core_edge - core_reset_edge + 1));
    end else if (!core_in_reset && !tready_risen) begin
      if (s_axis_pix_tready === 1'b1) tready_risen = 1'b1;
      else if (core_edge - core_release_edge >= TREADY_RISE_EDGES) begin
        fail($sformatf("s_axis_pix_tready still low %0d cycles after the core reset ended", core_edge - core_release_edge));
        tready_risen = 1'b1;
      end
    end
    if (!core_in_reset && ($isunknown(s_axis_pix_tready) || $isunknown(m_axis_est_tvalid))) fail("TREADY or TVALID unknown out of reset");

    // A held word stays until it is taken
    if (held && !core_in_reset && (m_axis_est_tvalid !== 1'b1 || word !== held_word)) fail($sformatf("output word %0d changed or withdrawn before it was taken", next_word));

    // Choose TREADY for this cycle
    case (sink_mode)
      SINK_READY: ready = 1'b1;
      SINK_HOLD:  ready = 1'b0;
      SINK_RANDOM: begin
        if (stall_left > 0) begin
          ready = 1'b0;
          stall_left--;
        end else if ($urandom_range(9999, 0) < 8) begin
          ready = 1'b0;
          stall_left = $urandom_range(1200, 100);
        end else begin
          ready = $urandom_range(99, 0) < 80;
        end
      end
      default: begin
        if (stall_left > 0) begin
          ready = 1'b0;
          stall_left--;
        end else if (next_word >= sweep_target) begin
          ready = 1'b0;
          sweep_count++;
          stall_left = (sweep_count % 3 == 0) ? 1500 : (sweep_count % 3 == 1) ? 120 : 600;
          sweep_target = next_word + sweep_step;
        end else begin
          ready = 1'b1;
        end
      end
    endcase
    m_axis_est_tready = ready;

    // Check each word as it is taken, also at the edges right after
    // rst_core_n falls, where it is a word of the interrupted frame. Judge no
    // word before the power-up reset has acted, since the output flip-flops
    // start from any state until the synchronized reset arrives.
    if (power_up_done && m_axis_est_tvalid === 1'b1 && !(core_in_reset && core_edge - core_reset_edge >= STREAM_STOP_EDGES)) begin
      if (ready) begin
        if (next_word >= words_limit) begin
          fail($sformatf("output word %016h beyond the %0d expected", m_axis_est_tdata, words_limit));
        end else if (!word_matches(word, next_word)) begin
          fail($sformatf("%s word %0d (group %0d): %1b %1b %016h, expected %1b %1b %016h%s", case_name, next_word, group_of_word[next_word],
                         m_axis_est_tuser, m_axis_est_tlast, m_axis_est_tdata,
                         expected_word(next_word)[65], expected_word(next_word)[64], expected_word(next_word)[63:0],
                         (next_word >= whole_words) ? " in TUSER, TLAST, bits 63:48, 42:32 and 30:29" : ""));
        end
        if (next_word < words_limit) check_partial_group(word, next_word);
        next_word++;
        words_checked++;
        held = 1'b0;
      end else begin
        held = 1'b1;
        held_word = word;
      end
    end else begin
      held = 1'b0;
    end
  end

  // Count the transfers of both streams at each edge after rst_core_n falls,
  // sampled once the bench's inputs have settled after the falling edge
  int  core_resets = 0;
  int  late_words [1:LATE_EDGES];
  int  late_beats [1:LATE_EDGES];

  initial begin
    for (int e = 1; e <= LATE_EDGES; e++) begin
      late_words[e] = 0;
      late_beats[e] = 0;
    end
  end

  task automatic count_late_transfers();
    for (int e = 1; e <= LATE_EDGES; e++) begin
      if (e > 1) begin
        @(negedge clk_core);
        #(period_ns / 4.0);
      end
      if (m_axis_est_tvalid === 1'b1 && m_axis_est_tready === 1'b1) late_words[e]++;
      if (s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1) late_beats[e]++;
    end
  endtask

  function automatic string late_counts(input int counts [1:LATE_EDGES]);
    string text;
    text = "";
    for (int e = 1; e <= LATE_EDGES; e++) text = {text, $sformatf(" %0d", counts[e])};
    return text;
  endfunction

  // Input source
  int  accepted = 0;
  int  input_held = 0;
  int  first_accept_edge = -1;
  int  last_accept_edge = -1;
  int  gap_percent = 0;
  bit  input_abort = 1'b0;
  bit  offered_taken = 1'b0;
  int  next_beat = 0;

  task automatic idle_input();
    @(negedge clk_core);
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tdata = {5{32'($urandom)}};
    s_axis_pix_tlast = 1'($urandom);
    s_axis_pix_tuser = 1'($urandom);
  endtask

  // Offer one beat and hold it until TREADY takes it
  task automatic send_beat(input int index);
    @(negedge clk_core);
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = beats[index][159:0];
    s_axis_pix_tlast = beats[index][160];
    s_axis_pix_tuser = beats[index][161];
    while (s_axis_pix_tready !== 1'b1 && !input_abort) begin
      @(negedge clk_core);
      if (!core_in_reset && tready_risen) input_held++;
    end
    if (input_abort) return;
    accepted++;
    if (first_accept_edge < 0) first_accept_edge = core_edge + 1;
    last_accept_edge = core_edge + 1;
  endtask

  // Words of every group whose last beat has been sent
  function automatic int words_sent(input int beat);
    int total;
    total = 0;
    for (int g = 0; g < group_count; g++) begin
      if (group_start[g] + group_length[g] <= beat) total = group_first_word[g] + 8 * group_windows[g];
    end
    return total;
  endfunction

  task automatic drain_output(input int limit);
    int waited;
    waited = 0;
    while (next_word < limit && waited < 200000) begin
      idle_input();
      waited++;
    end
    if (next_word < limit) fail($sformatf("output stopped at word %0d of %0d", next_word, limit));
    repeat (4) idle_input();
  endtask

  // Ring
  typedef struct packed {
    logic [15:0] header;
    logic [15:0] header_mask;
    logic [15:0] data;
    logic [15:0] data_mask;
    logic        refusal_allowed;
    logic [7:0]  gap;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  logic [15:0]  ring_sent_header [$];
  logic [15:0]  ring_sent_data [$];
  logic [15:0]  ring_refused_header [$];
  logic [15:0]  ring_refused_data [$];
  logic [15:0]  ring_last_header;
  logic [15:0]  ring_last_data;
  int           ring_last_edge;
  int           ring_last_core_edge;
  logic [15:0]  ring_word_header;
  int           ring_header_edge;
  bit           ring_have_header = 1'b0;
  bit           ring_in_reset = 1'b1;
  int           ring_reset_edge = 0;
  bit           ring_busy = 1'b0;
  bit           ring_ignore = 1'b0;

  // Match each packet leaving the ring against the one sent in its place
  always @(negedge clk_ring) begin
    if (ring_in_reset) begin
      if (ring_edge - ring_reset_edge > RING_GRACE_EDGES && ring_out_valid !== 1'b0) fail("ring_out_valid not low during ring reset");
    end else if (ring_ignore) begin
      ring_have_header = 1'b0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_data[15]) begin
        if (ring_have_header) fail($sformatf("ring header %04h followed by header %04h", ring_word_header, ring_out_data));
        ring_word_header = ring_out_data;
        ring_have_header = 1'b1;
        ring_last_edge = ring_edge;
        ring_last_core_edge = core_edge;
        ring_header_edge = ring_edge;
      end else if (!ring_have_header) begin
        fail($sformatf("ring data word %04h with no header", ring_out_data));
      end else begin
        ring_have_header = 1'b0;
        if (ring_expected.size() == 0) begin
          fail($sformatf("ring packet %04h %04h with none outstanding", ring_word_header, ring_out_data));
        end else begin
          ring_expect_t wanted;
          logic [15:0] sent_header;
          logic [15:0] sent_data;
          wanted = ring_expected.pop_front();
          sent_header = ring_sent_header.pop_front();
          sent_data = ring_sent_data.pop_front();
          ring_last_header = ring_word_header;
          ring_last_data = ring_out_data;
          if (ring_edge - ring_header_edge != wanted.gap + 1) fail($sformatf("ring packet %04h: a gap of %0d cycles came out as %0d", sent_header, wanted.gap, ring_edge - ring_header_edge - 1));
          if (wanted.refusal_allowed && ring_word_header[14:13] == STATUS_REFUSED && (ring_word_header & 16'h9fff) == (wanted.header & 16'h9fff)) begin
            ring_refused_header.push_back(sent_header);
            ring_refused_data.push_back(sent_data);
          end else if (((ring_word_header ^ wanted.header) & wanted.header_mask) != 0 || ((ring_out_data ^ wanted.data) & wanted.data_mask) != 0) begin
            fail($sformatf("ring packet %04h %04h came back as %04h %04h, expected %04h %04h", sent_header, sent_data,
                           ring_word_header, ring_out_data, wanted.header, wanted.data));
          end
        end
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  end

  function automatic logic [15:0] ring_header(input logic [1:0] status, input logic [1:0] op, input logic [3:0] hop, input logic [6:0] address);
    return {1'b1, status, op, hop, address};
  endfunction

  // Drive one packet, back to back with the next one unless a gap is asked for
  task automatic ring_send(input logic [15:0] header, input logic [14:0] data, input int gap, input ring_expect_t wanted);
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
    @(negedge clk_ring);
    wanted.gap = 8'(gap);
    ring_expected.push_back(wanted);
    ring_sent_header.push_back(header);
    ring_sent_data.push_back({1'b0, data});
    ring_in_valid = 1'b1;
    ring_in_data = header;
    for (int i = 0; i < gap; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 16'($urandom);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, data};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = 16'($urandom) & 16'h7fff;
    ring_busy = 1'b0;
  endtask

  task automatic ring_wait();
    int waited;
    waited = 0;
    while (ring_expected.size() != 0 && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_expected.size() != 0) begin
      fail($sformatf("%0d ring packets never came back, first sent %04h", ring_expected.size(), ring_sent_header[0]));
      ring_forget();
    end
  endtask

  task automatic ring_forget();
    ring_expected.delete();
    ring_sent_header.delete();
    ring_sent_data.delete();
    ring_have_header = 1'b0;
  endtask

  // Bench copy of the ring registers of the nine nodes, node 0 the top
  logic [14:0] ring_value [TILES + 1][TOP_REGISTERS];

  function automatic int register_count(input int node);
    return (node == 0) ? TOP_REGISTERS : 2;
  endfunction

  function automatic logic [14:0] register_mask(input int node, input int address);
    return (node == 0) ? TOP_MASK[address] : TILE_MASK[address];
  endfunction

  task automatic ring_defaults();
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) begin
        ring_value[node][address] = (node == 0) ? TOP_DEFAULT[address] : TILE_DEFAULT[address];
      end
    end
  endtask

  function automatic ring_expect_t expect_served(input logic [1:0] status, input logic [1:0] op, input int node, input logic [6:0] address, input logic [15:0] data);
    ring_expect_t wanted;
    wanted.header = ring_header(status, op, 4'd0, address);
    wanted.header_mask = 16'hffff;
    wanted.data = data;
    wanted.data_mask = 16'hffff;
    wanted.refusal_allowed = 1'b0;
    wanted.gap = 8'd0;
    return wanted;
  endfunction

  task automatic ring_read(input int node, input int address);
    ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(node), 7'(address)), 15'($urandom), $urandom_range(2, 0),
              expect_served(STATUS_DONE, OP_READ, node, 7'(address), {1'b0, ring_value[node][address]}));
  endtask

  task automatic ring_write(input int node, input int address, input logic [14:0] value, input logic [1:0] status);
    ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(node), 7'(address)), value, $urandom_range(1, 0),
              expect_served(status, OP_WRITE, node, 7'(address), {1'b0, value}));
    if (status == STATUS_DONE) ring_value[node][address] = value & register_mask(node, address);
  endtask

  // Read a status word once its snapshot has caught up with the core
  task automatic ring_status(input int node, output logic [14:0] value);
    ring_expect_t wanted;
    wanted = expect_served(STATUS_DONE, OP_READ, node, ADDRESS_STATUS, 16'h0000);
    wanted.data_mask = 16'h8000;
    ring_wait();
    ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(node), ADDRESS_STATUS), 15'h0000, 0, wanted);
    ring_wait();
    value = ring_last_data[14:0];
  endtask

  // Commits
  int  commit_leave_edge = 0;
  int  applied_commits = 0;
  bit  commit_pending = 1'b0;

  int  ring_round_trip = -1;

  task automatic ring_commit();
    ring_expect_t wanted;
    int sent_edge;
    wanted.header = ring_header(STATUS_DONE, OP_COMMIT, 4'd0, 7'h00);
    wanted.header_mask = 16'hf800;
    wanted.data = 16'h0000;
    wanted.data_mask = 16'h8000;
    wanted.refusal_allowed = 1'b0;
    wanted.gap = 8'd0;
    ring_send(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000, 0, wanted);
    sent_edge = ring_edge;
    ring_wait();
    commit_leave_edge = ring_last_core_edge;
    if (ring_round_trip < 0) begin
      ring_round_trip = ring_last_edge - sent_edge;
      $display("ring: a commit header is back after %0d ring cycles", ring_round_trip);
    end
    commit_pending = 1'b1;
  endtask

  // Write the nine nodes back to back. A node whose request from the last
  // commit has not fallen yet refuses, so its writes are sent again.
  task automatic write_values(input logic [14:0] values [TILES + 1][TOP_REGISTERS]);
    int rounds;
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) begin
        ring_expect_t wanted;
        wanted = expect_served(STATUS_DONE, OP_WRITE, node, 7'(address), {1'b0, values[node][address]});
        wanted.refusal_allowed = 1'b1;
        ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(node), 7'(address)), values[node][address], 0, wanted);
        ring_value[node][address] = values[node][address] & register_mask(node, address);
      end
    end
    ring_wait();
    rounds = 0;
    while (ring_refused_header.size() != 0 && rounds < 20) begin
      logic [15:0] header;
      logic [15:0] data;
      rounds++;
      repeat (8) @(negedge clk_ring);
      while (ring_refused_header.size() != 0) begin
        ring_expect_t wanted;
        header = ring_refused_header.pop_front();
        data = ring_refused_data.pop_front();
        wanted = expect_served(STATUS_DONE, OP_WRITE, 0, header[6:0], data);
        wanted.refusal_allowed = 1'b1;
        ring_send(header, data[14:0], 0, wanted);
      end
      ring_wait();
    end
    if (ring_refused_header.size() != 0) begin
      fail("ring writes still refused after 20 rounds");
      ring_refused_header.delete();
      ring_refused_data.delete();
    end
  endtask

  function automatic void commit_values(input int index, output logic [14:0] values [TILES + 1][TOP_REGISTERS]);
    logic [255:0] line;
    line = commits[index];
    values[0][0] = 15'(line[35:32]);
    values[0][1] = 15'(line[38:36]);
    values[0][2] = 15'(line[41:39]);
    for (int tile = 0; tile < TILES; tile++) begin
      values[tile + 1][0] = 15'(line[48 + 26 * tile +: 12]);
      values[tile + 1][1] = 15'(line[60 + 26 * tile +: 14]);
      values[tile + 1][2] = 15'd0;
    end
  endfunction

  task automatic send_commit(input int index);
    logic [14:0] values [TILES + 1][TOP_REGISTERS];
    commit_values(index, values);
    write_values(values);
    ring_commit();
  endtask

  // Hold the group start until the core side has surely seen the commit
  task automatic settle_commit();
    while (core_edge < commit_leave_edge + COMMIT_SETTLE_CYCLES + 2) idle_input();
  endtask

  // Stream play
  int  flowing_started = -1;
  bit  flowing_done = 1'b0;
  int  wait_commit = -1;
  bit  pause_for_commits = 1'b1;
  int  hold_beat = -1;
  int  last_commit_group = 0;
  bit  hold_release = 1'b0;

  function automatic int next_flowing_commit(input int group);
    for (int c = 0; c < commit_count; c++) begin
      if (commits[c][42] && c != wait_commit && group + 1 < group_count && commits[c][31:0] == group_start[group + 1]) return c;
    end
    return -1;
  endfunction

  // Play beats from one index to another, applying the case's commits on the way
  task automatic play(input int first, input int last);
    words_limit = word_count;

    // Skip the beat that the first cycle after a reset already delivered
    if (first == 0 && offered_taken) first = 1;
    offered_taken = 1'b0;
    for (int i = first; i < last && !input_abort; i++) begin
      next_beat = i;
      if (i == hold_beat) begin
        while (!hold_release && !input_abort) idle_input();
        hold_release = 1'b0;
        hold_beat = -1;
        if (commit_pending) settle_commit();
      end
      if (commit_of_beat[i] >= 0 && pause_for_commits) begin
        int c;
        c = commit_of_beat[i];
        if (commits[c][42] && c != wait_commit) begin
          int waited;
          waited = 0;
          while (!flowing_done && waited < 100000) begin
            idle_input();
            waited++;
          end
          if (!flowing_done) fail($sformatf("flowing commit %0d never finished", c));
          flowing_done = 1'b0;
        end else if (c != wait_commit) begin
          $display("commit %0d: input paused at beat %0d, output drained", c, i);
          drain_output(words_sent(i));
          send_commit(c);
        end else begin
          $display("commit %0d: waited, output drained before beat %0d", c, i);
          drain_output(words_sent(i));
        end
        settle_commit();
        while (next_word < group_first_word[last_commit_group] && !input_abort) idle_input();
        applied_commits++;
        commit_pending = 1'b0;
        last_commit_group = group_of_beat[i];
      end
      if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) repeat ($urandom_range(3, 1)) idle_input();
      send_beat(i);

      // Send a flowing commit during the group before its own
      if (starts_group[i] && pause_for_commits) begin
        int c;
        c = next_flowing_commit(group_of_beat[i]);
        if (c >= 0) begin
          $display("commit %0d: sent while group %0d flows", c, group_of_beat[i]);
          fork
            begin
              send_commit(c);
              flowing_done = 1'b1;
            end
          join_none
        end
      end
      if (i % 4096 == 4095) $display("beat %0d of %0d, %0d words checked", i + 1, beat_count, next_word);
    end
    if (!input_abort) idle_input();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    begin_case();
    play(0, beat_count);
    drain_output(word_count);
  endtask

  // Every case starts as after power-up, from word 0
  task automatic begin_case();
    next_word = 0;
    words_limit = word_count;
    applied_commits = 0;
    last_commit_group = 0;
    flip_from_group = MAX_GROUPS;
    flip_until_group = MAX_GROUPS;
    flowing_done = 1'b0;
  endtask

  // Resets
  int  reset_offer_cycles = 0;

  task automatic core_reset_assert();
    @(negedge clk_core);
    core_reset_fall();
  endtask

  // Drop rst_core_n inside the low phase of clk_core
  task automatic core_reset_fall();
    #(0.1);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = core_edge;
    input_abort = 1'b1;
    core_resets++;
    fork
      count_late_transfers();
    join_none
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = core_edge;
    tready_risen = 1'b0;
    input_abort = 1'b0;
    commit_pending = 1'b0;
    held = 1'b0;
  endtask

  // Hold rst_core_n low for a number of cycles, with the source still
  // offering beats, and release it with beat 0 of the case on the input
  task automatic core_reset(input int cycles);
    core_reset_to("", cycles, 1'b1);
  endtask

  task automatic core_reset_to(input string next_case, input int cycles, input bit offer);
    core_reset_assert();
    core_reset_hold(next_case, cycles, offer);
  endtask

  // Offer random beats while rst_core_n is low, each cycle for the first
  // reset_offer_cycles, and release it
  task automatic core_reset_hold(input string next_case, input int cycles, input bit offer);
    for (int i = 1; i < cycles; i++) begin
      @(negedge clk_core);
      s_axis_pix_tvalid = (i < reset_offer_cycles) ? 1'b1 : 1'($urandom);
      s_axis_pix_tdata = {5{32'($urandom)}};
      s_axis_pix_tlast = 1'($urandom);
      s_axis_pix_tuser = 1'($urandom);
    end

    // Load the next case only now: words taken in the first edges of the
    // reset still belong to the case before
    if (next_case != "") load_case(next_case);
    @(negedge clk_core);
    #(0.1);
    s_axis_pix_tvalid = offer;
    s_axis_pix_tdata = beats[0][159:0];
    s_axis_pix_tlast = beats[0][160];
    s_axis_pix_tuser = beats[0][161];
    core_reset_release();
    begin_case();

    // Hold the offered beat until it is taken, as AXI requires, and let the
    // next play start behind it
    if (offer) begin
      while (s_axis_pix_tready !== 1'b1 && !input_abort) @(negedge clk_core);
      if (!input_abort) begin
        accepted++;
        if (first_accept_edge < 0) first_accept_edge = core_edge + 1;
        last_accept_edge = core_edge + 1;
        offered_taken = 1'b1;
      end
      @(negedge clk_core);
      s_axis_pix_tvalid = 1'b0;
    end
  endtask

  task automatic ring_reset(input int cycles);
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_reset_hold(cycles);
    ring_busy = 1'b0;
  endtask

  task automatic ring_reset_hold(input int cycles);
    @(negedge clk_ring);
    #(0.3);
    rst_ring_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_reset_edge = ring_edge;
    repeat (cycles) @(negedge clk_ring);
    #(0.3);
    rst_ring_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_forget();
    ring_defaults();
    repeat (RING_WAKE_CYCLES) @(negedge clk_ring);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_defaults();
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk_core);
    power_up_done = 1'b1;
    repeat (RING_RESET_CYCLES + 1) @(negedge clk_ring);
    core_reset_edge = core_edge - 100;
    ring_reset_edge = ring_edge - 100;
    fork
      begin
        @(negedge clk_core);
        core_reset_release();
      end
      begin
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_in_reset = 1'b0;
        repeat (RING_WAKE_CYCLES) @(negedge clk_ring);
      end
    join
  endtask

  // Status words
  task automatic check_top_status(input logic [3:0] sticky, input bit set, input int windows, input bit waiting);
    logic [14:0] value;
    logic [14:0] wanted;
    #(STATUS_AGE_NS + 100);
    ring_status(0, value);
    wanted = {9'(windows), waiting, set, sticky};
    if (value !== wanted) fail($sformatf("top STATUS %04h, expected %04h", value, wanted));
  endtask

  // Tile status: windows of the current row and its parameter set
  task automatic check_tile_status(input int windows, input bit set);
    logic [14:0] value;
    logic [14:0] wanted;
    #(STATUS_AGE_NS + 100);
    wanted = {5'd0, 9'(windows), set};
    for (int node = 1; node <= TILES; node++) begin
      ring_status(node, value);
      if (value !== wanted) fail($sformatf("tile %0d STATUS %04h, expected %04h", node - 1, value, wanted));
    end
  endtask

  task automatic check_case_status();
    int last;
    last = group_count - 1;
    check_top_status(case_sticky, 1'((applied_commits + (flip_from_group < MAX_GROUPS ? 1 : 0)) % 2), group_windows[last], 1'b0);
  endtask

  // Main
  string test_name;
  int    seed;

  // Split a list of tests joined by '+'
  function automatic void split_tests(input string list, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == "+") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "stalls":        test_stalls();
      "malformed":     test_malformed();
      "vertical":      test_vertical();
      "weights":       test_weights();
      "commit":        test_commit();
      "ring":          test_ring();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "resets":        test_resets();
      "queue":         test_queue();
      "queue_limit":   test_queue_limit();
      "reset_traffic": test_reset_traffic();
      "long_frame":    test_long_frame();
      "latency":       test_latency();
      "write_behind_commit":    test_write_behind_commit();
      "commit_with_open_write": test_commit_with_open_write();
      "write_at_commit_return": test_write_at_commit_return();
      "write_during_slow_apply": test_write_during_slow_apply();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Return the bench to its state after power-up between two tests of a run
  task automatic restart_bench();
    $display("both resets before the next test");
    reset_between_cases();
    sink_mode = SINK_READY;
    gap_percent = 0;
    stall_left = 0;
    sweep_target = 0;
    sweep_count = 0;
    hold_beat = -1;
    hold_release = 1'b0;
    wait_commit = -1;
    pause_for_commits = 1'b1;
    flowing_done = 1'b0;
    commit_pending = 1'b0;
    reset_offer_cycles = 0;
    accepted = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
  endtask

  initial begin
    string names [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top bench: test %s, seed %0d, clk_core %0.5f ns", test_name, seed, period_ns);
    split_tests(test_name, names);
    if (names.size() == 0) fail($sformatf("no test in '%s'", test_name));
    power_up();

    foreach (names[i]) begin
      if (i > 0) restart_bench();
      $display("test %s", names[i]);
      run_test(names[i]);
    end

    $display("%0d words checked, input held by TREADY for %0d cycles", words_checked, input_held);
    if (core_resets > 0) begin
      $display("%0d core resets; transfers at edges 1 to %0d after rst_core_n fell: words%s, beats%s",
               core_resets, LATE_EDGES, late_counts(late_words), late_counts(late_beats));
    end
    finish_bench();
  end

  // One beat offered every cycle and the output always ready
  task automatic test_workload();
    int cycles;
    load_case("top_workload");
    begin_case();
    sink_mode = SINK_READY;
    first_accept_edge = -1;
    accepted = 0;
    play(0, beat_count);
    cycles = last_accept_edge - first_accept_edge + 1;
    $display("%0d beats accepted in %0d cycles", accepted, cycles);
    $display("FIGURE input_beats_per_kcycle %0d", 1000 * accepted / cycles);
    if (1000 * accepted < 1000 * cycles) fail($sformatf("input took %0d beats in %0d cycles", accepted, cycles));
    drain_output(word_count);
    check_case_status();
  endtask

  // Long output stalls whose start moves through every phase of the groups,
  // with lengths that leave the banks partly or wholly full
  task automatic test_stalls();
    gap_percent = 3;
    sink_mode = SINK_SWEEP;
    sweep_target = 40;
    load_case("top_lengths");
    begin_case();

    // Pause after the first group, whose window count sets the high bits
    // of every status word
    hold_beat = group_start[1];
    fork
      play(0, beat_count);
      begin
        while (accepted < group_start[1]) @(negedge clk_core);
        $display("input paused after group 0 of %0d windows, status of the nine nodes", group_windows[0]);
        check_top_status(4'b0000, 1'b0, group_windows[0], 1'b0);
        check_tile_status(group_windows[0], 1'b0);
        hold_release = 1'b1;
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  task automatic reset_between_cases();
    fork
      core_reset_to("", CORE_RESET_CYCLES, 1'b0);
      ring_reset(RING_RESET_CYCLES);
    join
    @(negedge clk_core);
    s_axis_pix_tvalid = 1'b0;
  endtask

  task automatic test_malformed();
    gap_percent = 5;
    sink_mode = SINK_RANDOM;
    run_case("top_malformed");
    check_case_status();

    // Hold the output while many one-window groups are stored, so windows
    // of one index follow each other in the vertical pass
    $display("one-window groups behind a stalled output");
    reset_between_cases();
    load_case("top_one_window");
    begin_case();
    sink_mode = SINK_HOLD;
    fork
      play(0, beat_count);
      begin
        while (accepted < beat_count / 2 && !input_abort) @(negedge clk_core);
        repeat (200) @(negedge clk_core);
        sink_mode = SINK_RANDOM;
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  // The vertical state across groups and frames, then a core reset in the
  // second frame's long group. The stream that follows starts with a
  // one-window group and a long group without TUSER, so windows 1 and up of
  // the long group must start fresh instead of reading state from before.
  task automatic test_vertical();
    sink_mode = SINK_RANDOM;
    gap_percent = 5;
    load_case("top_vertical");
    begin_case();
    if (group_count != 5) begin
      fail("top_vertical: the run needs five groups");
      return;
    end
    fork
      play(0, beat_count);
      begin
        while (accepted < group_start[4] + 700) @(negedge clk_core);
        $display("core reset in mid-frame at beat %0d", next_beat);
        core_reset_to("top_restart", CORE_RESET_CYCLES, 1'b0);
      end
    join
    play(0, beat_count);
    drain_output(word_count);
    check_case_status();
  endtask

  task automatic test_weights();
    sink_mode = SINK_READY;
    run_case("top_weights");
    check_case_status();
    reset_between_cases();
    run_case("top_edges");
    check_case_status();
  endtask

  // Commit 0 with the input paused, commit 1 while the stream flows, and
  // commit 2 sent early so that it must wait: it is pending when group 6
  // starts while group 3, of the set it would overwrite, is held in the output
  task automatic test_commit();
    logic [14:0] value;
    load_case("top_commit");
    begin_case();
    sink_mode = SINK_READY;
    if (group_count != 9 || commit_count != 3) begin
      fail("top_commit: the commit runs need nine groups and three commits");
      return;
    end
    wait_commit = 2;
    hold_beat = group_start[6];
    fork
      play(0, beat_count);
      begin
        while (next_word < group_first_word[3] + 3) @(negedge clk_core);
        sink_mode = SINK_HOLD;
        $display("output held in group 3");
        while (accepted < group_start[6]) @(negedge clk_core);
        $display("commit 2: sent before group 6 with group 3 held");
        send_commit(2);
        hold_release = 1'b1;
        while (accepted < group_start[7]) @(negedge clk_core);
        #(STATUS_AGE_NS + 100);
        ring_status(0, value);
        if (value[5] !== 1'b1 || value[4] !== 1'b0) fail($sformatf("top STATUS %04h while commit 2 waits: bit 5 must be 1 and bit 4 0", value));
        sink_mode = SINK_READY;
        $display("output released");
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  // Register map, hop counts, refusals and merged commits of the nine nodes
  task automatic test_ring();
    logic [14:0] value;
    logic [14:0] defaults [TILES + 1][TOP_REGISTERS];
    logic [6:0]  outside [4];
    load_case("top_one_window");
    begin_case();
    sink_mode = SINK_RANDOM;

    $display("ring: defaults of the nine nodes");
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) ring_read(node, address);
      ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(node), ADDRESS_STATUS), 15'h7fff, 0,
                expect_served(STATUS_DONE, OP_READ, node, ADDRESS_STATUS, 16'h0000));
    end

    $display("ring: writes above the register widths, read back");
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) ring_write(node, address, 15'($urandom), STATUS_DONE);
    end
    for (int node = TILES; node >= 0; node--) begin
      for (int address = 0; address < register_count(node); address++) ring_read(node, address);
    end

    $display("ring: status writes, addresses outside the map, operation none");
    for (int node = 0; node <= TILES; node++) begin
      outside = '{(node == 0) ? 7'h03 : 7'h02, 7'h07, 7'h09, 7'h7f};
      ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(node), ADDRESS_STATUS), 15'h2aaa, 1,
                expect_served(STATUS_NO_REGISTER, OP_WRITE, node, ADDRESS_STATUS, 16'h2aaa));
      foreach (outside[i]) begin
        ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(node), outside[i]), 15'h1234, 0,
                  expect_served(STATUS_NO_REGISTER, OP_READ, node, outside[i], 16'h0000));
        ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(node), outside[i]), 15'h4321, 2,
                  expect_served(STATUS_NO_REGISTER, OP_WRITE, node, outside[i], 16'h4321));
      end
      begin
        ring_expect_t wanted;
        wanted = expect_served(STATUS_NO_REGISTER, OP_NONE, node, 7'h00, 16'h0000);
        wanted.data_mask = 16'h8000;
        ring_send(ring_header(STATUS_PENDING, OP_NONE, 4'(node), 7'h00), 15'h0555, 0, wanted);
      end
    end

    $display("ring: hop counts beyond 8 and packets already served");
    for (int hop = 9; hop < 16; hop++) begin
      ring_expect_t wanted;
      wanted = expect_served(STATUS_PENDING, OP_WRITE, 0, 7'h00, 16'(hop));
      wanted.header_mask = 16'hf87f;
      ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(hop), 7'h00), 15'(hop), 0, wanted);
      wanted = expect_served(STATUS_PENDING, OP_READ, 0, 7'h01, 16'(hop * 7));
      wanted.header_mask = 16'hf87f;
      ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(hop), 7'h01), 15'(hop * 7), 1, wanted);
    end
    for (int code = 1; code < 4; code++) begin
      for (int node = 0; node <= TILES; node += 4) begin
        ring_expect_t wanted;
        wanted = expect_served(2'(code), OP_WRITE, node, 7'h00, 16'h0077);
        wanted.header = ring_header(2'(code), OP_WRITE, 4'(node), 7'h00);
        ring_send(wanted.header, 15'h0077, 0, wanted);
      end
    end
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) ring_read(node, address);
    end
    ring_wait();

    $display("ring: writes refused while a commit waits, a second commit merged");
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < TOP_REGISTERS; address++) begin
        defaults[node][address] = (address < register_count(node)) ? ((node == 0) ? TOP_DEFAULT[address] : TILE_DEFAULT[address]) : 15'd0;
      end
    end
    write_values(defaults);
    ring_commit();
    for (int node = 0; node <= TILES; node++) begin
      for (int address = 0; address < register_count(node); address++) begin
        ring_write(node, address, ~ring_value[node][address], STATUS_REFUSED);
        ring_read(node, address);
      end
    end
    ring_commit();
    check_top_status(4'b0000, 1'b0, 0, 1'b1);

    // Both commits apply once, at the first group
    $display("ring: the commits apply once at the first group, then a reset in mid-packet");
    flip_from_group = 0;
    fork
      play(0, beat_count);
      begin
        while (accepted < 1) @(negedge clk_core);
        write_values(defaults);
        ring_reset_mid_packet();
        for (int node = 0; node <= TILES; node++) begin
          for (int address = 0; address < register_count(node); address++) ring_read(node, address);
        end
        ring_wait();
      end
    join
    drain_output(word_count);
    check_case_status();
    for (int node = 1; node <= TILES; node++) begin
      ring_send(ring_header(STATUS_PENDING, OP_READ, 4'(node), ADDRESS_STATUS), 15'h0000, 0,
                expect_served(STATUS_DONE, OP_READ, node, ADDRESS_STATUS, {5'd0, 9'd1, 1'b1}));
    end
    ring_wait();
  endtask

  // Drive a header, reset the ring, then send the orphan data word, which
  // every node must drop
  task automatic ring_reset_mid_packet();
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_wait();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header(STATUS_PENDING, OP_WRITE, 4'd2, 7'h00);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_reset_hold(RING_RESET_CYCLES);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0321;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_busy = 1'b0;
    repeat (60) @(negedge clk_ring);
    if (ring_have_header) fail("a ring header came out after a reset in mid-packet");
    ring_have_header = 1'b0;
  endtask

  // Offer a commit and reset at a chosen ring cycle of its handshake. The
  // header is not waited for, as the reset may cut it.
  task automatic commit_then_reset(input int offset, input bit core, input bit ring);
    ring_expect_t wanted;
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
    ring_wait();
    ring_ignore = 1'b1;
    fork
      begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00);
        @(negedge clk_ring);
        ring_in_data = 16'h0000;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
      end
      begin
        repeat (offset) @(negedge clk_ring);
        repeat ((offset * 4) % 11) @(negedge clk_core);
        fork
          if (core) core_reset_to("", CORE_RESET_CYCLES, 1'b0);
          if (ring) ring_reset_hold(RING_RESET_CYCLES);
        join
      end
    join
    repeat (30) @(negedge clk_ring);
    ring_forget();
    ring_ignore = 1'b0;
    ring_busy = 1'b0;
  endtask

  // Every node takes writes again once an aborted commit has cleared
  task automatic probe_requests();
    for (int node = 0; node <= TILES; node++) ring_write(node, 0, ring_value[node][0], STATUS_DONE);
    ring_read(0, 1);
    ring_read(1 + $urandom_range(TILES - 1, 0), 1);
    ring_wait();
  endtask

  // Core reset alone in mid-group with a word held on the output and a
  // commit waiting, then swept over a commit handshake
  task automatic test_core_reset();
    load_case("top_commit");
    begin_case();
    sink_mode = SINK_RANDOM;
    fork
      play(0, beat_count);
      begin
        while (!(accepted > group_start[3] + 800 && flowing_done)) @(negedge clk_core);
        sink_mode = SINK_HOLD;
        while (m_axis_est_tvalid !== 1'b1) @(negedge clk_core);
        repeat (3) @(negedge clk_core);
        $display("core reset with commit 1 waiting, a word held on the output and beat %0d next", next_beat);
        fork
          core_reset(CORE_RESET_CYCLES);
          begin
            repeat (2) @(negedge clk_ring);
            ring_read(0, 0);
            ring_read(5, 1);
            ring_wait();
          end
        join
        flowing_done = 1'b0;
        sink_mode = SINK_RANDOM;
      end
    join

    // The aborted commit leaves no request up, and the case plays again
    $display("case again from beat 0");
    sink_mode = SINK_READY;
    hold_beat = group_start[1];
    fork
      play(0, beat_count);
      begin
        repeat (30) @(negedge clk_ring);
        probe_requests();
        hold_release = 1'b1;
      end
    join
    drain_output(word_count);
    check_case_status();

    // Sweep the reset start over the handshake with the core idle
    $display("core reset swept over a commit handshake");
    sink_mode = SINK_READY;
    for (int offset = 0; offset <= 21; offset++) begin
      commit_then_reset(offset, 1'b1, 1'b0);
      probe_requests();
    end

    // No aborted commit may apply at the next group
    $display("first group again after the sweep");
    fork
      core_reset(CORE_RESET_CYCLES);
      probe_requests();
    join
    play(0, group_start[1]);
    drain_output(words_sent(group_start[1]));
  endtask

  // Ring resets alone: swept over a commit handshake with the core idle, in
  // mid-packet while the stream flows, and right after two cfg_apply
  task automatic test_ring_reset();
    load_case("top_commit");
    begin_case();
    sink_mode = SINK_READY;

    $display("ring reset swept over a commit handshake");
    for (int offset = 0; offset <= 21; offset++) begin
      ring_write(0, 1, 15'(offset % 8), STATUS_DONE);
      ring_write(offset % TILES + 1, 0, 15'(offset * 100), STATUS_DONE);
      commit_then_reset(offset, 1'b0, 1'b1);
      probe_requests();
    end

    $display("ring resets while the stream flows");
    fork
      play(0, beat_count);
      begin
        while (accepted < group_start[2] + 10) @(negedge clk_core);
        ring_reset_mid_packet();
        ring_read(3, 0);
        ring_wait();
        while (accepted < group_start[4] + 2) @(negedge clk_core);
        repeat (3) @(negedge clk_ring);
        $display("ring reset after the cfg_apply of commit 1");
        ring_reset(RING_RESET_CYCLES);
        ring_read(0, 0);
        ring_read(8, 1);
        ring_wait();
        while (accepted < group_start[7] + 1) @(negedge clk_core);
        $display("ring reset after the cfg_apply of commit 2");
        ring_reset(RING_RESET_CYCLES);
        ring_read(0, 2);
        ring_read(1, 0);
        ring_wait();
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  // Both resets at their minimum lengths together, in mid-traffic and swept
  // over a commit handshake, each time followed by the case from beat 0
  task automatic test_resets();
    load_case("top_one_window");
    begin_case();
    sink_mode = SINK_RANDOM;
    fork
      play(0, beat_count);
      begin
        while (accepted < beat_count / 2) @(negedge clk_core);
        $display("both resets in mid-traffic");
        fork
          core_reset(CORE_RESET_CYCLES);
          ring_reset_hold(RING_RESET_CYCLES);
        join
        for (int node = 0; node <= TILES; node++) ring_read(node, 1);
        ring_wait();
      end
    join
    play(0, beat_count);
    drain_output(word_count);
    check_case_status();

    $display("both resets swept over a commit handshake");
    for (int offset = 0; offset <= 21; offset++) begin
      ring_write(offset % TILES + 1, 1, 15'(offset * 3), STATUS_DONE);
      commit_then_reset(offset, 1'b1, 1'b1);
      ring_read(offset % TILES + 1, 1);
      probe_requests();
    end
    $display("case again after the sweep");
    play(0, beat_count / 4);
    drain_output(words_sent(beat_count / 4));
  endtask

  // Offer beats with the output held until a number of groups since a base
  // count is in. TREADY may fall only when QUEUE_ENTRIES groups wait, so
  // any cycle it holds the input back before then is a miss.
  task automatic fill_queue(input int base, input int groups);
    int held_start;
    held_start = input_held;
    while (accepted - base < group_start[groups] && input_held - held_start < 2000) @(negedge clk_core);
    if (input_held != held_start) begin
      fail($sformatf("TREADY held the input for %0d cycles at beat %0d, with at most %0d of %0d queue entries reserved",
                     input_held - held_start, accepted - base, groups, QUEUE_ENTRIES));
    end
  endtask

  // One-window groups behind a held output fill the group queue, then a
  // core reset with sixty groups reserved. After it, the whole queue must
  // be free again: 79 groups go in with the output still held, which wraps
  // the queue once the output runs.
  task automatic test_queue();
    int base;
    load_case("top_queue");
    begin_case();
    if (group_count < QUEUE_ENTRIES + 10) begin
      fail($sformatf("top_queue: %0d groups, the run needs %0d", group_count, QUEUE_ENTRIES + 10));
      return;
    end
    sink_mode = SINK_HOLD;
    fork
      play(0, beat_count);
      begin
        fill_queue(0, 60);
        $display("core reset with 60 groups behind the held output");
        core_reset_to("", CORE_RESET_CYCLES, 1'b0);
      end
    join

    $display("case again from beat 0, output held for %0d groups", QUEUE_ENTRIES - 1);
    base = accepted;
    fork
      play(0, beat_count);
      begin
        fill_queue(base, QUEUE_ENTRIES - 1);
        $display("output released at beat %0d", accepted - base);
        sink_mode = SINK_RANDOM;
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  // One frame of the one-window case over and over, 2,120 groups, so the
  // group index passes 2,048. Only the first pass has the model's whole
  // words. The later passes find other vertical state, so their words are
  // judged by position alone, which includes the group index.
  task automatic test_long_frame();
    int copies;
    int case_beats;
    int case_words;
    int cycles;
    load_case("top_one_window");
    copies = 53;
    case_beats = beat_count;
    case_words = word_count;
    if (case_beats * copies > MAX_BEATS) begin
      fail("top_one_window: the long frame does not fit the bench's arrays");
      return;
    end
    for (int c = 1; c < copies; c++) begin
      for (int i = 0; i < case_beats; i++) begin
        beats[c * case_beats + i] = beats[i];
        beats[c * case_beats + i][161] = 1'b0;
      end
    end
    beat_count = case_beats * copies;
    word_count = split_groups(first_window);
    if (word_count < 0 || word_count > MAX_WORDS || group_count <= 2048) begin
      fail($sformatf("long frame: %0d groups and %0d words do not fit the run", group_count, word_count));
      return;
    end
    index_groups();
    for (int w = case_words; w < word_count; w++) begin
      int group;
      int offset;
      int window;
      group = group_of_word[w];
      offset = w - group_first_word[group];
      window = group_windows[group] - 1 - offset / 8;
      words[w] = '0;
      words[w][64] = (window == 0 && offset % 8 == 7);
      words[w][63:48] = 16'(group);
      words[w][42:40] = 3'(offset % 8);
      words[w][39:32] = 8'(window);
      words[w][29] = (group_reasons[group] != 0);
    end
    whole_words = case_words;
    $display("long frame: %0d beats in %0d groups, %0d words, the first %0d whole", beat_count, group_count, word_count, case_words);

    begin_case();
    sink_mode = SINK_READY;
    first_accept_edge = -1;
    accepted = 0;
    play(0, beat_count);
    cycles = last_accept_edge - first_accept_edge + 1;
    $display("%0d beats accepted in %0d cycles", accepted, cycles);
    drain_output(word_count);
    check_case_status();
  endtask

  // Core resets whose fall meets an output word with the receiver ready and
  // a beat offered, swept over the words of a group and the groups of the
  // frame. Every word taken in the edges after the fall must be the frame's
  // next word, and the frame must come out whole from its first word after
  // each release.
  task automatic test_reset_traffic();
    int resets;
    load_case("top_one_window");
    begin_case();
    sink_mode = SINK_READY;
    reset_offer_cycles = LATE_EDGES + 1;
    resets = 40;
    for (int r = 0; r < resets; r++) begin
      int target;
      target = 8 + 3 * r;
      fork
        play(0, beat_count);
        begin
          do @(negedge clk_core);
          while (!(next_word >= target && m_axis_est_tvalid === 1'b1 && m_axis_est_tready === 1'b1 && s_axis_pix_tvalid === 1'b1) && !input_abort);
          if (r % 10 == 0) $display("core reset %0d of %0d with word %0d leaving and beat %0d offered", r + 1, resets, next_word, next_beat);
          core_reset_fall();
          core_reset_hold("", CORE_RESET_CYCLES, 1'b1);
        end
      join
    end
    reset_offer_cycles = 0;
    $display("case again from beat 0 after %0d resets", resets);
    play(0, beat_count);
    drain_output(word_count);
    check_case_status();
  endtask

  // Groups behind a held output until TREADY first falls. The queue's limit
  // holds back only a group's first beat, so the fall must come there, and
  // not inside the five-window group that takes the last free entry.
  task automatic test_queue_limit();
    int stop_beat;
    load_case("top_queue");
    begin_case();
    sink_mode = SINK_HOLD;
    stop_beat = -1;
    fork
      play(0, beat_count);
      begin
        while (stop_beat < 0 && accepted < beat_count) begin
          @(negedge clk_core);
          if (s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready !== 1'b1 && tready_risen) stop_beat = next_beat;
        end
        if (stop_beat < 0) begin
          fail("TREADY never fell with every group of the case behind the held output");
        end else begin
          $display("TREADY fell before beat %0d, beat %0d of group %0d", stop_beat,
                   stop_beat - group_start[group_of_beat[stop_beat]], group_of_beat[stop_beat]);
          // The 80th waiting group stops right behind its first window; one
          // or two groups may have left the queue for the stalled back pass
          if (stop_beat - group_start[group_of_beat[stop_beat]] != 8 * first_window + 16) begin
            fail($sformatf("TREADY fell before beat %0d of group %0d, not right after its first window",
                           stop_beat - group_start[group_of_beat[stop_beat]], group_of_beat[stop_beat]));
          end
          if (group_of_beat[stop_beat] < 80 || group_of_beat[stop_beat] > 82) begin
            fail($sformatf("TREADY fell in group %0d, with 80 groups waiting it must fall in group 80 to 82",
                           group_of_beat[stop_beat]));
          end
        end
        repeat (200) @(negedge clk_core);
        $display("output released");
        sink_mode = SINK_RANDOM;
      end
    join
    drain_output(word_count);
    check_case_status();
  endtask

  // Groups sent one at a time into an idle block with the output ready. The
  // latency is counted from the edge that transfers a group's last beat to
  // the edge after which its first word is valid. It is defined only where
  // that beat completes the group's last window, so dropped, cut and ragged
  // groups are played but not measured.
  task automatic test_latency();
    int measured;
    int shortest;
    int longest;
    int groups;
    load_case("top_lengths");
    begin_case();
    sink_mode = SINK_READY;
    shortest = -1;
    longest = -1;
    groups = 0;
    for (int g = 0; g < group_count; g++) begin
      int last_edge;

      // Send the group once the words before it have left
      drain_output(group_first_word[g]);
      play(group_start[g], group_start[g] + group_length[g]);
      if (group_windows[g] == 0 || group_reasons[g] != 0) begin
        $display("group %0d: %0d beats, not measured", g, group_length[g]);
        continue;
      end
      last_edge = last_accept_edge;

      // Wait for the first word
      while (m_axis_est_tvalid !== 1'b1 && core_edge - last_edge < 2 * LATENCY_EDGES) idle_input();
      if (m_axis_est_tvalid !== 1'b1) begin
        fail($sformatf("group %0d: no word within %0d edges of its last beat", g, 2 * LATENCY_EDGES));
        continue;
      end
      measured = core_edge - last_edge;
      if (!word_matches({m_axis_est_tuser, m_axis_est_tlast, m_axis_est_tdata}, group_first_word[g])) begin
        fail($sformatf("group %0d: the first word valid after its last beat is not the group's first", g));
      end
      $display("group %0d: %0d-window group of %0d beats, first word valid %0d edges after the last beat", g,
               group_windows[g], group_length[g], measured);
      if (measured != LATENCY_EDGES) begin
        fail($sformatf("group %0d: %0d-window group, first word valid %0d edges after the last beat, expected %0d", g,
                       group_windows[g], measured, LATENCY_EDGES));
      end
      if (shortest < 0 || measured < shortest) shortest = measured;
      if (measured > longest) longest = measured;
      groups++;
    end
    drain_output(word_count);
    check_case_status();

    if (groups < 3) fail($sformatf("latency measured on %0d groups, the run needs 3", groups));
    $display("latency over %0d groups: %0d to %0d edges", groups, shortest, longest);
  endtask

  // Ring writes that meet an open commit. Each run starts from both resets
  // and plays group 0 of top_commit. The eight beats placed behind the case
  // form a group that the input stage drops as short: its first beat still
  // applies a waiting commit, but it has no words and no group index, so
  // the case's words stay valid for the groups after it.
  localparam int SHORT_BEATS = 8;
  localparam int OPEN_WRITE_GAP = 250;
  localparam int LATE_WRITE_GAP = 30;
  localparam int RING_LATENCY = 20;

  task automatic load_short_group();
    for (int i = 0; i < SHORT_BEATS; i++) begin
      beats[beat_count + i] = {2'b00, {5{32'($urandom)}}};
      beats[beat_count + i][160] = (i == SHORT_BEATS - 1);
    end
  endtask

  task automatic send_short_group(output int start_edge);
    for (int i = 0; i < SHORT_BEATS; i++) begin
      send_beat(beat_count + i);
      if (i == 0) start_edge = last_accept_edge;
    end
    idle_input();
  endtask

  // Idle the input so that the next beat offered is accepted at a given core edge
  task automatic idle_until(input int edge_count);
    while (core_edge < edge_count - 2) idle_input();
  endtask

  // Follow a commit header from its drive on ring_in to the ring edge that
  // loads it into ring_out_data, and return at that edge with the core edge
  // count and the edge's number. The edge is counted ahead, so that a group
  // can start within the ring cycle that follows it.
  task automatic wait_commit_return(output int core_count, output int ring_count);
    wait (ring_in_valid === 1'b1 && ring_in_data[15] === 1'b1 && ring_in_data[12:11] === OP_COMMIT);
    ring_count = ring_edge + RING_LATENCY;
    repeat (RING_LATENCY) @(posedge clk_ring);
    core_count = core_edge;
    fork
      begin
        @(negedge clk_ring);
        if (!(ring_out_valid === 1'b1 && ring_out_data[15] === 1'b1 && ring_out_data[12:11] === OP_COMMIT)) begin
          fail($sformatf("the commit header did not leave ring_out %0d ring cycles after it was sent", RING_LATENCY));
        end
      end
    join_none
  endtask

  function automatic ring_expect_t expect_commit();
    ring_expect_t wanted;
    wanted = expect_served(STATUS_DONE, OP_COMMIT, 0, 7'h00, 16'h0000);
    wanted.header_mask = 16'hf800;
    wanted.data_mask = 16'h8000;
    return wanted;
  endfunction

  function automatic ring_expect_t expect_write(input int node, input int address, input logic [14:0] value);
    ring_expect_t wanted;
    wanted = expect_served(STATUS_DONE, OP_WRITE, node, 7'(address), {1'b0, value});
    wanted.refusal_allowed = 1'b1;
    return wanted;
  endfunction

  // Take the outcome of the one write sent with a refusal allowed
  function automatic bit take_refusal();
    bit refused;
    refused = ring_refused_header.size() != 0;
    ring_refused_header.delete();
    ring_refused_data.delete();
    return refused;
  endfunction

  task automatic race_start();
    reset_between_cases();
    pause_for_commits = 1'b0;
    sink_mode = SINK_READY;
    play(0, group_start[1]);
    drain_output(words_sent(group_start[1]));
  endtask

  // Play group 1 with the output held, take the set it used from the top's
  // status, then check its words, which show the values in force. A commit
  // that came back 01 may have been merged or applied on its own, so the
  // set is read rather than predicted.
  task automatic play_group_one();
    logic [14:0] value;
    settle_commit();
    sink_mode = SINK_HOLD;
    play(group_start[1], group_start[2]);
    #(STATUS_AGE_NS + 100);
    ring_status(0, value);
    if (value[5] !== 1'b0) fail($sformatf("top STATUS %04h: a commit still waits after group 1 started", value));
    if (value[4] !== words[group_first_word[1]][30]) begin
      flip_from_group = 1;
      flip_until_group = 2;
    end
    sink_mode = SINK_READY;
    drain_output(words_sent(group_start[2]));
  endtask

  // Write behind a waiting commit. Commit 0 without tile 6's NOISE waits
  // for a group, then that write and a second commit follow, and a group
  // starts a few ring cycles after the write entered the top. The write
  // must be refused, or be in force at group 1 with no further commit.
  task automatic test_write_behind_commit();
    int offsets [3];
    offsets = '{2, 5, 9};
    load_case("top_commit");
    load_short_group();
    foreach (offsets[n]) write_behind_commit(offsets[n]);
  endtask

  task automatic write_behind_commit(input int offset);
    logic [14:0] values [TILES + 1][TOP_REGISTERS];
    logic [14:0] noise;
    logic [15:0] header;
    int start_edge;
    int flush_edge;
    bit refused;

    // Send the first commit with tile 6's NOISE unchanged
    race_start();
    commit_values(0, values);
    noise = values[7][0];
    values[7][0] = ring_value[7][0];
    write_values(values);
    ring_commit();
    settle_commit();

    // Write NOISE with the second commit right behind, and start the short group
    header = ring_header(STATUS_PENDING, OP_WRITE, 4'd7, 7'h00);
    fork
      begin
        ring_send(header, noise, 0, expect_write(7, 0, noise));
        ring_commit();
      end
      begin
        wait (ring_in_valid === 1'b1 && ring_in_data === header);
        repeat (offset + 1) @(posedge clk_ring);
        send_short_group(start_edge);
      end
    join
    refused = take_refusal();
    $display("write_behind_commit: group start %0d ring cycles after the write entered, tile 6 NOISE %0d %s, second commit 01",
             offset, noise, refused ? "refused" : "01");

    // Let a second commit that was not merged apply here
    settle_commit();
    send_short_group(flush_edge);

    // Write NOISE again after a refusal, as a user would
    if (refused) begin
      values[7][0] = noise;
      write_values(values);
      ring_commit();
    end else begin
      ring_value[7][0] = noise;
    end
    play_group_one();
  endtask

  // Commit returning with a write open. A commit into an idle block, then a
  // write to SMOOTH_H whose data word trails its header, so that the commit's
  // header comes back while the write is open. The gap is 250 ring cycles
  // rather than 300, because the ring monitor holds a gap in eight bits. Group
  // 0 starts 20 core cycles after the header is loaded into ring_out_data and
  // must apply the commit, with the other set.
  task automatic test_commit_with_open_write();
    int spaces [3];
    spaces = '{2, 5, 9};
    load_case("top_commit");
    foreach (spaces[n]) commit_with_open_write(spaces[n]);
  endtask

  task automatic commit_with_open_write(input int space);
    logic [14:0] smooth;
    int return_core;
    int return_ring;

    reset_between_cases();
    pause_for_commits = 1'b0;
    sink_mode = SINK_READY;
    flip_from_group = 0;
    flip_until_group = 1;
    first_accept_edge = -1;
    smooth = 15'd6;

    // Send the commit, the open write and group 0
    fork
      begin
        ring_send(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000, 0, expect_commit());
        repeat (space - 1) @(negedge clk_ring);
        ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'd0, 7'h01), smooth, OPEN_WRITE_GAP, expect_write(0, 1, smooth));
        ring_wait();
      end
      begin
        wait_commit_return(return_core, return_ring);
        idle_until(return_core + 20);
        play(0, group_start[1]);
      end
    join
    if (!take_refusal()) ring_value[0][1] = smooth;
    $display("commit_with_open_write: write %0d empty ring cycles behind the commit, group 0 accepted %0d core cycles after its return",
             space, first_accept_edge - return_core);
    if (first_accept_edge - return_core != 20) fail($sformatf("group 0 accepted %0d core cycles after the commit's return, not 20", first_accept_edge - return_core));
    drain_output(words_sent(group_start[1]));
  endtask

  // Write meeting the returning commit. A commit, 16 empty ring cycles and a
  // write to EDGE_SHIFT, so that the write's header enters the top in the ring
  // cycle in which the commit's header reaches the exit. A short group starts
  // 6 to 11 core cycles after the header is loaded into ring_out_data. The
  // write must be refused, or be complete before the top's request rises and
  // in force at group 1.
  task automatic test_write_at_commit_return();
    int delays [3];
    delays = '{6, 8, 11};
    load_case("top_commit");
    load_short_group();
    foreach (delays[n]) write_at_commit_return(delays[n]);
  endtask

  task automatic write_at_commit_return(input int delay);
    logic [14:0] values [TILES + 1][TOP_REGISTERS];
    logic [14:0] shift;
    logic [15:0] header;
    int write_edge;
    int data_edge;
    int return_core;
    int return_ring;
    int start_edge;
    int flush_edge;
    bit refused;

    // Write commit 0 with EDGE_SHIFT unchanged
    race_start();
    commit_values(0, values);
    shift = values[0][0];
    values[0][0] = ring_value[0][0];
    write_values(values);

    // Send the commit and the write, and start the short group
    header = ring_header(STATUS_PENDING, OP_WRITE, 4'd0, 7'h00);
    fork
      begin
        ring_send(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000, 0, expect_commit());
        repeat (15) @(negedge clk_ring);
        ring_send(header, shift, LATE_WRITE_GAP, expect_write(0, 0, shift));
        ring_wait();
      end
      begin
        wait (ring_in_valid === 1'b1 && ring_in_data === header);
        write_edge = ring_edge;
      end
      begin
        wait_commit_return(return_core, return_ring);
        idle_until(return_core + delay);
        send_short_group(start_edge);

        // Apply the commit here if the first group came too early for it
        idle_until(return_core + COMMIT_SETTLE_CYCLES + 8);
        send_short_group(flush_edge);
      end
    join
    refused = take_refusal();
    $display("write_at_commit_return: group start %0d core cycles after the commit's return, EDGE_SHIFT %0d %s",
             start_edge - return_core, shift, refused ? "refused" : "01");
    if (start_edge - return_core != delay) fail($sformatf("short group accepted %0d core cycles after the commit's return, not %0d", start_edge - return_core, delay));
    if (return_ring != write_edge + 2) fail($sformatf("write header entered %0d ring cycles before the commit header left, not 1", return_ring - write_edge - 1));

    // The register takes the data word at the edge after the entry captures
    // it, which must come before the edge that raises the top's request
    data_edge = write_edge + LATE_WRITE_GAP + 2;
    if (!refused && data_edge >= return_ring) begin
      fail($sformatf("EDGE_SHIFT write came back 01, but its data word entered the top %0d ring cycles after the commit's header was loaded into ring_out_data and the top's request rose",
                     data_edge - return_ring));
    end

    // Write EDGE_SHIFT again after a refusal, as a user would
    if (refused) begin
      values[0][0] = shift;
      write_values(values);
      ring_commit();
    end else begin
      ring_value[0][0] = shift;
    end
    play_group_one();
  endtask

  // Writes at a slow core clock. With clk_core at 250 ns the top sees its
  // acknowledge and closes the commit about 200 ns before the tiles copy
  // their registers, which they do two core edges after the group's first
  // beat. A write entering the top in that time reaches tile 4 while the
  // tile's own request is still up, and must be refused there. Group 1
  // applies commit 0 while NOISE writes of other values stream in from its
  // first beat, and must run with commit 0's values. The clock's high phase
  // keeps its functional length, which no check of the bench depends on.
  localparam real SLOW_PERIOD_NS = 250.0;
  localparam int BURST_NODE = 5;
  localparam int BURST_EDGES = 4;

  task automatic test_write_during_slow_apply();
    logic [14:0] values [TILES + 1][TOP_REGISTERS];
    logic [14:0] burst_value [$];
    int          burst_node [$];
    int          taken [TILES + 1];
    int          refused [TILES + 1];
    real         functional_ns;
    int          base;
    int          start_edge;
    int          other;

    load_case("top_commit");
    race_start();

    // Slow the core clock
    functional_ns = period_ns;
    period_ns = SLOW_PERIOD_NS;
    $display("write_during_slow_apply: clk_core %0.1f ns", period_ns);

    // Commit 0 waits for group 1
    commit_values(0, values);
    write_values(values);
    ring_commit();
    settle_commit();

    // Start group 1 and send NOISE writes from the edge that takes its first
    // beat until the tiles have copied, every other one to tile 4
    base = accepted;
    fork
      play(group_start[1], group_start[2]);
      begin
        wait (accepted > base);
        start_edge = last_accept_edge;
        @(posedge clk_core);
        other = 0;
        for (int k = 0; core_edge < start_edge + BURST_EDGES; k++) begin
          int node;
          logic [14:0] value;
          if (k % 2 == 0) begin
            node = BURST_NODE;
          end else begin
            node = 1 + other % (TILES - 1);
            if (node >= BURST_NODE) node++;
            other++;
          end
          value = 15'((values[node][0] ^ 15'h0fff) ^ 15'(k));
          burst_node.push_back(node);
          burst_value.push_back(value);
          ring_send(ring_header(STATUS_PENDING, OP_WRITE, 4'(node), 7'h00), value, 0, expect_write(node, 0, value));
        end
        period_ns = functional_ns;
        ring_wait();
      end
    join
    drain_output(words_sent(group_start[2]));

    // Sort the writes into refused and taken, in the order they were sent
    for (int node = 0; node <= TILES; node++) begin
      taken[node] = 0;
      refused[node] = 0;
    end
    foreach (burst_node[k]) begin
      bit was_refused;
      was_refused = 1'b0;
      foreach (ring_refused_header[r]) begin
        if (ring_refused_header[r][10:7] == 4'(burst_node[k]) && ring_refused_data[r][14:0] == burst_value[k]) was_refused = 1'b1;
      end
      if (was_refused) begin
        refused[burst_node[k]]++;
        if (taken[burst_node[k]] > 0) fail($sformatf("tile %0d refused NOISE write %0d after it had taken an earlier one", burst_node[k] - 1, k));
      end else begin
        taken[burst_node[k]]++;
        ring_value[burst_node[k]][0] = burst_value[k] & register_mask(burst_node[k], 0);
      end
    end
    void'(take_refusal());
    $display("write_during_slow_apply: %0d NOISE writes from the first beat of group 1 on, tile 4 refused %0d and took %0d",
             burst_node.size(), refused[BURST_NODE], taken[BURST_NODE]);

    // The burst must reach tile 4 both before and after its copy
    if (refused[BURST_NODE] == 0 || taken[BURST_NODE] == 0) begin
      fail($sformatf("tile 4 refused %0d and took %0d NOISE writes, so the burst did not span its copy", refused[BURST_NODE], taken[BURST_NODE]));
    end

    // Read back every register that took a write
    for (int node = 1; node <= TILES; node++) begin
      if (taken[node] > 0 || refused[node] > 0) ring_read(node, 0);
    end
    ring_wait();
  endtask

endmodule
