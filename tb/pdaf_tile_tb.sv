// Correlator tile testbench

module pdaf_tile_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_ESTIMATES = 16384;
  localparam int MAX_CONFIGS = 1024;
  localparam int LATENCY = 20;
  localparam int LATE_LIMIT = 64;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_WAKE_CYCLES = 8;
  localparam int COMMIT_SETTLE_CYCLES = 16;
  localparam int RESET_GRACE_EDGES = 4;
  localparam int STATUS_AGE_NS = 1000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;

  localparam logic [11:0] NOISE_DEFAULT = 12'd64;
  localparam logic [13:0] TEXTURE_MIN_DEFAULT = 14'd64;

  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_COMMIT = 2'b10;
  localparam logic [1:0] OP_NONE = 2'b11;
  localparam logic [1:0] STATUS_PENDING = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;
  localparam logic [6:0] ADDRESS_NOISE = 7'h00;
  localparam logic [6:0] ADDRESS_TEXTURE_MIN = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        row_valid = 1'b0;
  logic        row_first = 1'b0;
  logic        cfg_apply = 1'b0;
  logic [9:0]  row_left = '0;
  logic [9:0]  row_right = '0;
  logic        est_valid;
  logic [31:0] est_data;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_valid;
  logic [1:0]  scan_core_out;
  logic        scan_ring_out;

  pdaf_tile dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .cfg_apply      (cfg_apply),
    .row_left       (row_left),
    .row_right      (row_right),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_core_in   (2'b00),
    .scan_core_out  (scan_core_out),
    .scan_ring_in   (1'b0),
    .scan_ring_out  (scan_ring_out)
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
      $error("tile bench failed");
    end
    $finish;
  endtask

  // Watchdog
  int watchdog_edges = 400000;

  always @(posedge clk_core) begin
    if (core_edge > watchdog_edges) begin
      fail($sformatf("watchdog: no finish after %0d core cycles", watchdog_edges));
      finish_bench();
    end
  end

  // Case data
  string       case_dir;
  logic [31:0] sizes [0:2];
  logic [31:0] beats [0:MAX_BEATS-1];
  logic [31:0] configs [0:MAX_CONFIGS-1];
  logic [31:0] estimates [0:MAX_ESTIMATES-1];
  int          beat_count;
  int          estimate_count;
  int          config_count;
  int          window_of_beat [0:MAX_BEATS-1];
  int          config_of_beat [0:MAX_BEATS-1];
  int          row_of_beat [0:MAX_BEATS-1];
  int          row_of_window [0:MAX_ESTIMATES-1];
  int          first_window_beat;
  int          row_start [$];
  int          row_windows [$];

  function automatic int count_windows(input int first_window_beat);
    int row_beat;
    int windows;
    row_beat = 0;
    windows = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][20] || i == 0) row_beat = 0;
      if (row_beat % 8 == 7 && row_beat >= first_window_beat) windows++;
      row_beat++;
    end
    return windows;
  endfunction

  task automatic load_case(input string name);
    int row_beat;
    int windows;
    int applied;
    case_dir = {"tests/cases/", name};
    sizes[0] = 'x;
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[0]) || $isunknown(sizes[1]) || $isunknown(sizes[2])) begin
      fail($sformatf("cannot read %s/sizes.hex", case_dir));
      finish_bench();
    end
    beat_count = sizes[0];
    estimate_count = sizes[1];
    config_count = sizes[2];
    if (beat_count < 1 || beat_count > MAX_BEATS || estimate_count > MAX_ESTIMATES || config_count > MAX_CONFIGS) begin
      fail($sformatf("%s: sizes %0d %0d %0d beyond the bench's arrays", name, beat_count, estimate_count, config_count));
      finish_bench();
    end
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/configs.hex"}, configs);
    if (estimate_count > 0) $readmemh({case_dir, "/estimates.hex"}, estimates);
    for (int i = 0; i < beat_count; i++) begin
      if ($isunknown(beats[i])) begin
        fail($sformatf("%s: beat %0d unreadable", name, i));
        finish_bench();
      end
    end

    // Find the first emitted window, which depends on the tile's shift
    // count, as the one that gives the case's number of estimates
    first_window_beat = -1;
    for (int first_window = 1; first_window <= 5 && first_window_beat < 0; first_window++) begin
      if (count_windows(8 * first_window + 15) == estimate_count) first_window_beat = 8 * first_window + 15;
    end
    if (first_window_beat < 0) begin
      fail($sformatf("%s: no first window gives the %0d estimates of the case", name, estimate_count));
      finish_bench();
    end

    // Number windows and rows from the beats
    row_start.delete();
    row_windows.delete();
    row_beat = 0;
    windows = 0;
    applied = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][20] || i == 0) begin
        row_start.push_back(i);
        row_windows.push_back(0);
        row_beat = 0;
        if (beats[i][21]) applied++;
      end
      config_of_beat[i] = applied;
      row_of_beat[i] = row_start.size() - 1;
      window_of_beat[i] = -1;
      if (row_beat % 8 == 7 && row_beat >= first_window_beat) begin
        window_of_beat[i] = windows;
        row_of_window[windows] = row_start.size() - 1;
        windows++;
        row_windows[row_windows.size() - 1] = row_windows[row_windows.size() - 1] + 1;
      end
      row_beat++;
    end
    if (applied + 1 != config_count) fail($sformatf("%s: beats apply %0d configurations, configs.hex has %0d", name, applied + 1, config_count));
    watchdog_edges = core_edge + 40 * beat_count + 400000;
    $display("case %s: %0d beats in %0d rows, %0d estimates, %0d configurations, first window ends at beat %0d", name, beat_count, row_start.size(), estimate_count, config_count, first_window_beat);
  endtask

  // Estimate checker
  int  expect_capture [$];
  int  expect_window [$];
  bit  core_in_reset = 1'b1;
  int  core_reset_edge = 0;
  int  checked = 0;
  int  latency_min = 1000;
  int  latency_max = -1;

  task automatic check_estimate();
    int capture;
    int window;
    int latency;
    capture = expect_capture.pop_front();
    window = expect_window.pop_front();
    latency = core_edge - capture;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) fail($sformatf("window %0d: latency %0d cycles, expected %0d", window, latency, LATENCY));
    if (est_data[26] && est_data[19:12] != 8'd0) fail($sformatf("window %0d: partial window with confidence %0d, must be 0", window, est_data[19:12]));
    if (est_data !== estimates[window]) fail($sformatf("window %0d: est_data %08h, expected %08h", window, est_data, estimates[window]));
    checked++;
  endtask

  // Estimates may still leave in the first edges of a reset, while it passes
  // the tile's input flip-flop and tree, but only on time and correct
  always @(negedge clk_core) begin
    if (core_in_reset) begin
      if (core_edge - core_reset_edge <= RESET_GRACE_EDGES) begin
        if (est_valid === 1'b1 && expect_window.size() != 0 && core_edge - expect_capture[0] == LATENCY) check_estimate();
      end else if (est_valid !== 1'b0) begin
        fail("est_valid not low during core reset");
      end
    end else if (est_valid === 1'b1) begin
      if (expect_window.size() == 0) fail($sformatf("est_valid with no window outstanding, est_data %08h", est_data));
      else check_estimate();
    end else if (est_valid !== 1'b0) begin
      fail("est_valid unknown");
    end else if (expect_window.size() != 0 && core_edge - expect_capture[0] > LATE_LIMIT) begin
      fail($sformatf("window %0d: no estimate within %0d cycles of its last pair", expect_window[0], LATE_LIMIT));
      void'(expect_capture.pop_front());
      void'(expect_window.pop_front());
    end
  end

  // Ring monitor
  logic [15:0] ring_received [$];
  int          ring_received_edge [$];
  bit          ring_in_reset = 1'b1;
  int          ring_reset_edge = 0;
  int          node_delay = -1;

  always @(negedge clk_ring) begin
    if (ring_in_reset) begin
      if (ring_edge - ring_reset_edge > RESET_GRACE_EDGES && ring_out_valid !== 1'b0) fail("ring_out_valid not low during ring reset");
    end else begin
      if (ring_out_valid === 1'b1) begin
        ring_received.push_back(ring_out_data);
        ring_received_edge.push_back(ring_edge);
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid unknown");
      end
    end
  end

  // Ring driver
  bit ring_busy = 1'b0;

  task automatic ring_acquire();
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  function automatic logic [15:0] ring_header(input logic [1:0] status, input logic [1:0] op, input logic [3:0] hop, input logic [6:0] address);
    return {1'b1, status, op, hop, address};
  endfunction

  // Send one packet and wait for it to leave the node. The gap between the
  // words must come out unchanged, and the node delay must stay fixed.
  task automatic ring_packet(input logic [15:0] header, input logic [14:0] data, input int gap,
                             output logic [15:0] header_out, output logic [15:0] data_out, output int out_edge);
    int sent_edge;
    int waited;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent_edge = ring_edge + 1;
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
    ring_in_data = 16'($urandom);
    waited = 0;
    while (ring_received.size() < 2 && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    header_out = 16'h0000;
    data_out = 16'h0000;
    out_edge = ring_edge;
    if (ring_received.size() < 2) begin
      fail($sformatf("ring packet %04h: %0d words back after 200 ring cycles", header, ring_received.size()));
      ring_received.delete();
      ring_received_edge.delete();
      return;
    end
    header_out = ring_received.pop_front();
    data_out = ring_received.pop_front();
    begin
      int header_edge;
      int data_edge;
      header_edge = ring_received_edge.pop_front();
      data_edge = ring_received_edge.pop_front();
      out_edge = header_edge;
      if (node_delay < 0) begin
        node_delay = header_edge - sent_edge;
        $display("ring: node delay %0d ring cycles", node_delay);
      end else if (header_edge - sent_edge != node_delay) begin
        fail($sformatf("ring packet %04h: node delay %0d, earlier %0d", header, header_edge - sent_edge, node_delay));
      end
      if (data_edge - header_edge != gap + 1) fail($sformatf("ring packet %04h: gap of %0d cycles came out as %0d", header, gap, data_edge - header_edge - 1));
    end
    if (header_out[15] !== 1'b1) fail($sformatf("ring packet %04h: first word out %04h is no header", header, header_out));
    if (data_out[15] !== 1'b0) fail($sformatf("ring packet %04h: second word out %04h is no data word", header, data_out));
    if (ring_received.size() != 0) begin
      fail($sformatf("ring packet %04h: %0d extra words out", header, ring_received.size()));
      ring_received.delete();
      ring_received_edge.delete();
    end
  endtask

  // Access one register and check the returned header and data
  task automatic ring_access(input logic [1:0] op, input logic [3:0] hop, input logic [6:0] address, input logic [14:0] data,
                             input logic [1:0] expect_status, input logic check_data, input logic [14:0] expect_data,
                             output logic [1:0] status, output logic [14:0] data_back);
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [15:0] expect_header;
    int out_edge;
    header = ring_header(STATUS_PENDING, op, hop, address);
    ring_acquire();
    ring_packet(header, data, $urandom_range(2, 0), header_out, data_out, out_edge);
    ring_release();
    status = header_out[14:13];
    data_back = data_out[14:0];
    expect_header = (hop == 0) ? ring_header(expect_status, op, hop, address) : ring_header(expect_status, op, hop - 4'd1, address);
    if (header_out !== expect_header) fail($sformatf("ring %s hop %0d address %02h: header out %04h, expected %04h", op_name(op), hop, address, header_out, expect_header));
    if (check_data && data_out[14:0] !== expect_data) fail($sformatf("ring %s hop %0d address %02h: data out %04h, expected %04h", op_name(op), hop, address, data_out[14:0], expect_data));
  endtask

  function automatic string op_name(input logic [1:0] op);
    case (op)
      OP_READ:   return "read";
      OP_WRITE:  return "write";
      OP_COMMIT: return "commit";
      default:   return "none";
    endcase
  endfunction

  task automatic ring_read(input logic [6:0] address, input logic [1:0] expect_status, input logic [14:0] expect_data);
    logic [1:0] status;
    logic [14:0] data_back;
    ring_access(OP_READ, 4'd0, address, 15'($urandom), expect_status, 1'b1, expect_data, status, data_back);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [14:0] data, input logic [1:0] expect_status);
    logic [1:0] status;
    logic [14:0] data_back;
    ring_access(OP_WRITE, 4'd0, address, data, expect_status, 1'b1, data, status, data_back);
  endtask

  // Write a register, retrying while an earlier commit still holds the request up
  task automatic ring_write_retry(input logic [6:0] address, input logic [14:0] data);
    logic [1:0] status;
    logic [14:0] data_back;
    logic [15:0] header_out;
    logic [15:0] data_out;
    int out_edge;
    int tries;
    tries = 0;
    do begin
      ring_acquire();
      ring_packet(ring_header(STATUS_PENDING, OP_WRITE, 4'd0, address), data, 0, header_out, data_out, out_edge);
      ring_release();
      status = header_out[14:13];
      tries++;
    end while (status == STATUS_REFUSED && tries < 100);
    if (status != STATUS_DONE) fail($sformatf("ring write %02h: status %0b after %0d tries", address, status, tries));
  endtask

  // Send a commit and return the core edge at which its header left the node
  task automatic ring_commit(output int leave_edge);
    logic [15:0] header_out;
    logic [15:0] data_out;
    int out_edge;
    ring_acquire();
    ring_packet(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000, 0, header_out, data_out, out_edge);
    leave_edge = core_edge;
    ring_release();
    if (header_out !== ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00)) fail($sformatf("commit header out %04h", header_out));
  endtask

  // Configuration sets
  int  config_ready = -1;
  int  config_ready_edge = 0;
  int  config_applied = -1;
  bit  config_stop = 1'b0;
  bit  config_running = 1'b0;
  logic [11:0] ring_noise = NOISE_DEFAULT;
  logic [13:0] ring_texture = TEXTURE_MIN_DEFAULT;
  bit  current_set = 1'b0;

  // Write and commit one configuration, then prove that the request is up by
  // a refused write before the beat stream may apply it
  task automatic prepare_config(input int index);
    int leave_edge;
    logic [11:0] noise;
    logic [13:0] texture;
    noise = configs[index][11:0];
    texture = configs[index][29:16];
    ring_write_retry(ADDRESS_NOISE, {3'b000, noise});
    ring_write_retry(ADDRESS_TEXTURE_MIN, {1'b0, texture});
    ring_noise = noise;
    ring_texture = texture;
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, {1'b0, texture});
    ring_commit(leave_edge);
    ring_write(ADDRESS_NOISE, {3'b000, ~noise}, STATUS_REFUSED);
    ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, noise});
    config_ready_edge = leave_edge;
    config_ready = index;
  endtask

  task automatic config_process();
    config_running = 1'b1;
    for (int index = config_ready + 1; index < config_count && !config_stop; index++) begin
      while (config_applied < index - 1 && !config_stop) @(negedge clk_ring);
      if (!config_stop) prepare_config(index);
    end
    config_running = 1'b0;
  endtask

  task automatic start_configs();
    config_stop = 1'b0;
    fork
      config_process();
    join_none
    #1;
  endtask

  task automatic stop_configs();
    config_stop = 1'b1;
    while (config_running) @(negedge clk_ring);
  endtask

  // Beat stream
  int  gap_percent = 20;
  int  long_gap_percent = 2;
  int  window_gap_percent = 40;

  task automatic idle_cycle();
    @(negedge clk_core);
    row_valid = 1'b0;
    row_first = 1'b0;
    cfg_apply = 1'b0;
    row_left = 10'($urandom);
    row_right = 10'($urandom);
  endtask

  task automatic random_gap(input int after_beat);
    int percent;
    percent = (window_of_beat[after_beat] >= 0) ? window_gap_percent : gap_percent;
    if ($urandom_range(99, 0) < percent) begin
      int length;
      length = ($urandom_range(99, 0) < long_gap_percent) ? $urandom_range(40, 21) : $urandom_range(4, 1);
      repeat (length) idle_cycle();
    end
  endtask

  // A cfg_apply overwrites the set that the row before the previous one
  // used, so hold it until that row's windows are out
  task automatic wait_older_rows(input int row);
    while (expect_window.size() != 0 && row_of_window[expect_window[0]] < row - 1) idle_cycle();
  endtask

  task automatic drive_beat(input int index, input bit allow_apply);
    bit first;
    bit apply;
    first = beats[index][20] || index == 0;
    apply = 1'b0;
    if (first && beats[index][21] && allow_apply) begin
      while (config_ready < config_of_beat[index]) idle_cycle();
      wait_older_rows(row_of_beat[index]);
      while (core_edge < config_ready_edge + COMMIT_SETTLE_CYCLES) idle_cycle();
      apply = 1'b1;
    end
    @(negedge clk_core);
    row_valid = 1'b1;
    row_first = first;
    cfg_apply = apply;
    row_left = beats[index][9:0];
    row_right = beats[index][19:10];
    if (apply) begin
      config_applied = config_of_beat[index];
      current_set = ~current_set;
    end
    if (window_of_beat[index] >= 0) begin
      expect_capture.push_back(core_edge + 1);
      expect_window.push_back(window_of_beat[index]);
    end
  endtask

  // Play beats from one index up to another
  task automatic play(input int first, input int last);
    for (int i = first; i < last; i++) begin
      drive_beat(i, 1'b1);
      if (i + 1 < last) random_gap(i);
      if ((i - first) % 4096 == 4095) $display("beat %0d of %0d, %0d estimates checked", i + 1, beat_count, checked);
    end
    idle_cycle();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_window.size() != 0 && waited < 200) begin
      idle_cycle();
      waited++;
    end
    repeat (8) idle_cycle();
  endtask

  // Resets
  task automatic core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    row_valid = 1'b0;
    row_first = 1'b0;
    cfg_apply = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = core_edge + 1;
  endtask

  // Beats during the reset must be ignored
  task automatic core_reset_hold(input int cycles);
    for (int i = 1; i < cycles; i++) begin
      @(negedge clk_core);
      row_valid = $urandom_range(1, 0);
      row_first = row_valid & $urandom_range(1, 0);
      row_left = 10'($urandom);
      row_right = 10'($urandom);
    end
    expect_capture.delete();
    expect_window.delete();
    current_set = 1'b0;
    config_ready = config_applied;
  endtask

  task automatic core_reset(input int cycles);
    core_reset_begin();
    core_reset_hold(cycles);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    row_valid = 1'b0;
    row_first = 1'b0;
  endtask

  // Release the reset with a beat at the first edge out of it
  task automatic core_reset_then_beat(input int cycles, input int index);
    core_reset_begin();
    core_reset_hold(cycles);
    drive_beat(index, 1'b0);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_in_reset = 1'b1;
    ring_reset_edge = ring_edge + 1;
    repeat (cycles - 1) @(negedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_in_reset = 1'b0;
    ring_received.delete();
    ring_received_edge.delete();
    ring_noise = NOISE_DEFAULT;
    ring_texture = TEXTURE_MIN_DEFAULT;
    config_ready = config_applied;
    repeat (RING_WAKE_CYCLES) @(negedge clk_ring);
  endtask

  // Drive one packet without waiting for it, as a reset may cut it
  task automatic ring_send_raw(input logic [15:0] header, input logic [14:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge clk_ring);
    ring_in_data = {1'b0, data};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_in_reset = 1'b1;
    ring_in_reset = 1'b1;
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk_core);
    repeat (RING_RESET_CYCLES + 1) @(negedge clk_ring);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_in_reset = 1'b0;
        repeat (RING_WAKE_CYCLES) @(negedge clk_ring);
      end
    join
    current_set = 1'b0;
  endtask

  // Check the registers, then the status word once it has caught up, then
  // that the request of the last commit has fallen
  task automatic check_registers(input logic [11:0] noise, input logic [13:0] texture, input int windows);
    ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, noise});
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, {1'b0, texture});
    #(STATUS_AGE_NS + 200);
    ring_read(ADDRESS_STATUS, STATUS_DONE, {5'b00000, 9'(windows), current_set});
    ring_write(ADDRESS_NOISE, {3'b000, noise}, STATUS_DONE);
  endtask

  task automatic check_final_registers();
    if (config_applied >= 0) check_registers(configs[config_applied][11:0], configs[config_applied][29:16], row_windows[row_windows.size() - 1]);
    else check_registers(ring_noise, ring_texture, row_windows[row_windows.size() - 1]);
  endtask

  // Register map, hop counts, status codes
  task automatic ring_map_checks();
    logic [1:0] status;
    logic [14:0] data_back;
    logic [6:0] outside [6];
    outside = '{7'h02, 7'h07, 7'h09, 7'h10, 7'h41, 7'h7f};

    $display("ring: defaults and register map");
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'd64);
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, 15'd64);
    ring_read(ADDRESS_STATUS, STATUS_DONE, 15'd0);
    ring_write(ADDRESS_NOISE, 15'h7abc, STATUS_DONE);
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'h0abc);
    ring_write(ADDRESS_TEXTURE_MIN, 15'h7fff, STATUS_DONE);
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, 15'h3fff);
    ring_write(ADDRESS_STATUS, 15'h1234, STATUS_NO_REGISTER);
    ring_read(ADDRESS_STATUS, STATUS_DONE, 15'd0);

    $display("ring: addresses outside the map");
    foreach (outside[i]) begin
      ring_access(OP_READ, 4'd0, outside[i], 15'h5555, STATUS_NO_REGISTER, 1'b1, 15'h0000, status, data_back);
      ring_access(OP_WRITE, 4'd0, outside[i], 15'h2222, STATUS_NO_REGISTER, 1'b0, 15'h0000, status, data_back);
    end
    ring_access(OP_NONE, 4'd0, ADDRESS_NOISE, 15'h0123, STATUS_NO_REGISTER, 1'b0, 15'h0000, status, data_back);
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'h0abc);
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, 15'h3fff);

    $display("ring: packets for other nodes");
    for (int hop = 1; hop < 16; hop++) begin
      ring_access(OP_WRITE, 4'(hop), ADDRESS_NOISE, 15'(hop * 3), STATUS_PENDING, 1'b1, 15'(hop * 3), status, data_back);
      ring_access(OP_READ, 4'(hop), ADDRESS_TEXTURE_MIN, 15'(hop * 5), STATUS_PENDING, 1'b1, 15'(hop * 5), status, data_back);
    end
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'h0abc);

    $display("ring: packets already served pass unchanged");
    for (int code = 1; code < 4; code++) begin
      logic [15:0] header_out;
      logic [15:0] data_out;
      int out_edge;
      ring_acquire();
      ring_packet(ring_header(2'(code), OP_WRITE, 4'd0, ADDRESS_NOISE), 15'h0111, 1, header_out, data_out, out_edge);
      ring_release();
      if (header_out !== ring_header(2'(code), OP_WRITE, 4'd0, ADDRESS_NOISE) || data_out !== 16'h0111) fail($sformatf("served packet changed: %04h %04h", header_out, data_out));
      ring_acquire();
      ring_packet(ring_header(2'(code), OP_READ, 4'd3, ADDRESS_NOISE), 15'h0222, 0, header_out, data_out, out_edge);
      ring_release();
      if (header_out !== ring_header(2'(code), OP_READ, 4'd3, ADDRESS_NOISE) || data_out !== 16'h0222) fail($sformatf("served packet changed: %04h %04h", header_out, data_out));
    end
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'h0abc);
    ring_write(ADDRESS_NOISE, {3'b000, NOISE_DEFAULT}, STATUS_DONE);
    ring_write(ADDRESS_TEXTURE_MIN, {1'b0, TEXTURE_MIN_DEFAULT}, STATUS_DONE);
  endtask

  // Ring reset between the header and the data word of a packet
  task automatic ring_reset_mid_packet();
    $display("ring: reset in mid-packet");
    ring_write(ADDRESS_NOISE, 15'd99, STATUS_DONE);
    ring_acquire();
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = ring_header(STATUS_PENDING, OP_WRITE, 4'd0, ADDRESS_TEXTURE_MIN);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_reset(RING_RESET_CYCLES);

    // Send the orphan data word first, which the node must drop
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = 16'h0123;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    repeat (40) @(negedge clk_ring);
    if (ring_received.size() != 0) fail($sformatf("ring: %0d words out after an orphan data word, first %04h", ring_received.size(), ring_received[0]));
    ring_received.delete();
    ring_received_edge.delete();
    ring_release();
    ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, NOISE_DEFAULT});
    ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, {1'b0, TEXTURE_MIN_DEFAULT});
  endtask

  // Drive a short row that applies the committed values; it emits no window
  task automatic apply_row(input int leave_edge);
    while (core_edge < leave_edge + COMMIT_SETTLE_CYCLES) idle_cycle();
    for (int i = 0; i < 16; i++) begin
      @(negedge clk_core);
      row_valid = 1'b1;
      row_first = (i == 0);
      cfg_apply = (i == 0);
      row_left = 10'($urandom);
      row_right = 10'($urandom);
    end
    current_set = ~current_set;
    idle_cycle();
    repeat (8) idle_cycle();
  endtask

  // A commit that arrives while the request of the one before is up is
  // held until that handshake has returned to zero, then raises the request
  // again, so writes stay refused until a second apply
  task automatic ring_held_commit();
    int first_edge;
    int second_edge;
    $display("ring: a second commit while the first one's request is up");
    ring_write(ADDRESS_NOISE, 15'd900, STATUS_DONE);
    ring_commit(first_edge);
    ring_write(ADDRESS_NOISE, 15'd901, STATUS_REFUSED);
    ring_commit(second_edge);
    ring_write(ADDRESS_NOISE, 15'd902, STATUS_REFUSED);

    $display("ring: the first commit applied, the held one still locks the registers");
    apply_row(second_edge);
    repeat (40) @(negedge clk_ring);
    ring_write(ADDRESS_NOISE, 15'd903, STATUS_REFUSED);
    ring_write(ADDRESS_TEXTURE_MIN, 15'd904, STATUS_REFUSED);
    ring_read(ADDRESS_NOISE, STATUS_DONE, 15'd900);
    #(STATUS_AGE_NS + 200);
    ring_read(ADDRESS_STATUS, STATUS_DONE, {14'd0, current_set});

    $display("ring: the held commit applied");
    apply_row(core_edge);
    ring_write_retry(ADDRESS_NOISE, {3'b000, NOISE_DEFAULT});
    #(STATUS_AGE_NS + 200);
    ring_read(ADDRESS_STATUS, STATUS_DONE, {14'd0, current_set});
    ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, NOISE_DEFAULT});

    // Both sets back to the defaults for the case that follows
    ring_commit(first_edge);
    apply_row(first_edge);
    ring_write_retry(ADDRESS_TEXTURE_MIN, {1'b0, TEXTURE_MIN_DEFAULT});
    ring_commit(first_edge);
    apply_row(first_edge);
    ring_write_retry(ADDRESS_NOISE, {3'b000, NOISE_DEFAULT});
  endtask

  // Main
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tile bench: test %s, seed %0d, clk_core %0.5f ns", test_name, seed, period_ns);
    power_up();

    case (test_name)
      "random":  run_case("tile_random");
      "shifted": run_case("tile_shifted");
      "edges":   run_case("tile_edges");
      "rows":    run_case("tile_rows");
      "config":  run_case("tile_config");

      "latency": begin
        window_gap_percent = 60;
        long_gap_percent = 25;
        run_case("tile_random");
        if (latency_max < 0) fail("no window was measured");
        $display("FIGURE latency_cycles %0d", (latency_max != LATENCY) ? latency_max : latency_min);
      end

      "ring": begin
        ring_map_checks();
        ring_reset_mid_packet();
        ring_held_commit();
        run_case("tile_rows");
      end

      "core_reset": test_core_reset();
      "commit_after_reset": test_commit_after_reset();
      "ring_reset": test_ring_reset();
      "resets":     test_both_resets();

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d estimates checked, latency %0d to %0d cycles", checked, latency_min, latency_max);
    finish_bench();
  end

  task automatic run_case(input string name);
    load_case(name);
    start_configs();
    play(0, beat_count);
    drain();
    stop_configs();
    check_final_registers();
  endtask

  // Core reset in mid-row with a commit pending, released with the case's
  // first beat, then swept over a pending commit
  task automatic test_core_reset();
    int middle;
    int restart;
    load_case("tile_config");
    start_configs();
    middle = row_start[row_start.size() / 2] + 21;
    if (middle >= beat_count) middle = beat_count / 2;
    play(0, middle);
    stop_configs();

    // Leave a commit pending across the reset
    if (config_ready == config_applied) begin
      int leave_edge;
      ring_write_retry(ADDRESS_NOISE, 15'd300);
      ring_commit(leave_edge);
      ring_write(ADDRESS_NOISE, 15'd301, STATUS_REFUSED);
    end
    $display("core reset in mid-row at beat %0d with a commit pending", middle);
    fork
      begin
        if (beats[0][21]) begin
          core_reset(CORE_RESET_CYCLES);
          $display("note: the case applies a configuration on its first beat, so no beat follows the reset at once");
        end else begin
          core_reset_then_beat(CORE_RESET_CYCLES, 0);
        end
      end
      begin
        repeat (2) @(negedge clk_ring);
        ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, ring_noise});
      end
    join
    config_ready = -1;
    config_applied = -1;

    // The aborted commit has dropped the request, so writes pass again
    restart = beats[0][21] ? 0 : 1;
    fork
      begin
        repeat (20) @(negedge clk_ring);
        ring_write(ADDRESS_NOISE, {3'b000, ring_noise}, STATUS_DONE);
        start_configs();
      end
      play(restart, beat_count);
    join
    drain();
    stop_configs();
    check_final_registers();

    // Sweep the reset start over the first cycles of a pending commit
    $display("core reset swept over a pending commit");
    for (int offset = 0; offset < 8; offset++) begin
      int leave_edge;
      ring_write(ADDRESS_NOISE, 15'(200 + offset), STATUS_DONE);
      ring_commit(leave_edge);
      while (core_edge < leave_edge + offset) @(negedge clk_core);
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_read(ADDRESS_NOISE, STATUS_DONE, 15'(200 + offset));
      join
      repeat (20) @(negedge clk_ring);
      ring_write(ADDRESS_NOISE, 15'(300 + offset), STATUS_DONE);
    end
    ring_noise = 12'd307;
    check_registers(12'd307, ring_texture, 0);
  endtask

  // Commits sent in the first ring cycles after a core reset, swept over the
  // phase of the release against clk_ring. A commit that the node takes is
  // applied with the row that starts as soon as its header leaves the node,
  // when its request stands, and the request must then fall so that writes
  // pass again.
  task automatic test_commit_after_reset();
    int taken;
    int trials;
    taken = 0;
    trials = 0;
    for (int phase = 0; phase < 12; phase++) begin
      for (int offset = 0; offset < 5; offset++) begin
        logic [15:0] header;
        logic [15:0] header_out;
        bit seen;
        @(negedge clk_ring);
        repeat (phase) @(negedge clk_core);
        core_reset(CORE_RESET_CYCLES);
        trials++;

        // Send the header and start the applying row at the first falling
        // edge of clk_core after it leaves the node
        header = ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00);
        ring_acquire();
        repeat (offset) @(negedge clk_ring);
        ring_send_raw(header, 15'h0000);
        seen = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 40 && !seen; wait_cycles++) begin
          @(negedge clk_core);
          if (ring_out_valid === 1'b1 && ring_out_data[15] === 1'b1) begin
            seen = 1'b1;
            header_out = ring_out_data;
          end
        end
        if (!seen) begin
          fail($sformatf("commit after reset, phase %0d offset %0d: header never left the node", phase, offset));
        end else if (header_out == ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00)) begin
          taken++;
          for (int i = 0; i < 16; i++) begin
            row_valid = 1'b1;
            row_first = (i == 0);
            cfg_apply = (i == 0);
            row_left = 10'($urandom);
            row_right = 10'($urandom);
            @(negedge clk_core);
          end
          row_valid = 1'b0;
          row_first = 1'b0;
          cfg_apply = 1'b0;
          current_set = ~current_set;
        end else if (header_out != ring_header(STATUS_REFUSED, OP_COMMIT, 4'd0, 7'h00)) begin
          fail($sformatf("commit after reset, phase %0d offset %0d: header out %04h", phase, offset, header_out));
        end
        repeat (4) @(negedge clk_ring);
        ring_received.delete();
        ring_received_edge.delete();
        ring_release();
        ring_write_retry(ADDRESS_NOISE, {3'b000, NOISE_DEFAULT});
      end
    end
    $display("%0d of %0d commits after a core reset taken and applied", taken, trials);
    if (taken == 0 || taken == trials) fail("the commits after a core reset were all taken or all refused, so the sweep missed the reset's end");
  endtask

  // Ring resets in mid-packet, across commits and after a cfg_apply, while
  // the beat stream runs on with the parameters it has applied
  task automatic test_ring_reset();
    load_case("tile_config");
    fork
      begin
        play(0, beat_count);
        drain();
      end
      begin
        ring_reset_mid_packet();
        for (int index = 0; index < config_count; index++) begin
          int offset;
          offset = (index / 3) % 10;
          while (config_applied < index - 1) @(negedge clk_ring);
          if (index % 3 == 1) begin
            $display("ring: reset %0d cycles after a commit for configuration %0d", offset, index);
            ring_write_retry(ADDRESS_NOISE, {3'b000, configs[index][11:0]});
            ring_acquire();
            fork
              ring_send_raw(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000);
              begin
                repeat (offset) @(negedge clk_ring);
                ring_reset(RING_RESET_CYCLES);
              end
            join
            repeat (4) @(negedge clk_ring);
            ring_received.delete();
            ring_received_edge.delete();
            ring_release();
            ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, NOISE_DEFAULT});
            ring_write(ADDRESS_TEXTURE_MIN, 15'd64, STATUS_DONE);
          end
          prepare_config(index);
          if (index % 3 == 0) begin
            while (config_applied < index) @(negedge clk_ring);
            repeat (offset) @(negedge clk_ring);
            $display("ring: reset %0d cycles after the cfg_apply of configuration %0d", offset, index);
            ring_acquire();
            ring_reset(RING_RESET_CYCLES);
            ring_release();
            ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, NOISE_DEFAULT});
            ring_read(ADDRESS_TEXTURE_MIN, STATUS_DONE, {1'b0, TEXTURE_MIN_DEFAULT});
          end
        end
      end
    join
    check_registers(ring_noise, ring_texture, row_windows[row_windows.size() - 1]);
  endtask

  // Both resets at their minimum lengths in mid-row and swept over a commit,
  // then the case again as after power-up
  task automatic test_both_resets();
    int middle;
    load_case("tile_shifted");
    middle = row_start[row_start.size() / 2] + 37;
    if (middle >= beat_count) middle = beat_count / 2;
    start_configs();
    play(0, middle);
    stop_configs();
    $display("both resets in mid-row at beat %0d", middle);
    fork
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
    join
    config_ready = -1;
    config_applied = -1;
    check_registers(NOISE_DEFAULT, TEXTURE_MIN_DEFAULT, 0);

    $display("both resets swept over a commit");
    for (int offset = 0; offset < 10; offset++) begin
      ring_write(ADDRESS_NOISE, 15'(500 + offset), STATUS_DONE);
      ring_acquire();
      fork
        ring_send_raw(ring_header(STATUS_PENDING, OP_COMMIT, 4'd0, 7'h00), 15'h0000);
        begin
          repeat (offset) @(negedge clk_ring);
          fork
            core_reset(CORE_RESET_CYCLES);
            ring_reset(RING_RESET_CYCLES);
          join
        end
      join
      repeat (4) @(negedge clk_ring);
      ring_received.delete();
      ring_received_edge.delete();
      ring_release();
      ring_read(ADDRESS_NOISE, STATUS_DONE, {3'b000, NOISE_DEFAULT});
      ring_write(ADDRESS_NOISE, 15'd77, STATUS_DONE);
      ring_write(ADDRESS_NOISE, {3'b000, NOISE_DEFAULT}, STATUS_DONE);
    end

    config_ready = -1;
    config_applied = -1;
    start_configs();
    play(0, beat_count);
    drain();
    stop_configs();
    check_final_registers();
  endtask

endmodule
