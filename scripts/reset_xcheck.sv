// Four-state reset check
//
// From unknown state, both resets at their minimum lengths (rst_core_n
// 40 clk_core cycles, rst_ring_n 8 clk_ring cycles), then a few hundred
// cycles with the inputs idle and the output stream ready. Every control
// output must be known from its domain's release on; any other output
// still unknown is reported. RESET_TILE selects the tile, else the top.

`timescale 1ns/1ps

module reset_xcheck;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;
  localparam realtime CORE_HALF = 0.444445;
  localparam realtime RING_HALF = 5.0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

`ifdef RESET_TILE
  // Tile inputs idle
  logic        row_valid = 1'b0;
  logic        row_first = 1'b0;
  logic        cfg_apply = 1'b0;
  logic [9:0]  row_left = '0;
  logic [9:0]  row_right = '0;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_core_in = '0;
  logic        scan_ring_in = 1'b0;
  wire         est_valid;
  wire  [31:0] est_data;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;
  wire  [1:0]  scan_core_out;
  wire         scan_ring_out;

  pdaf_tile dut (.*);

  // Outputs, control outputs first; domain 0 is the core, 1 the ring
  localparam int OUTPUTS = 6;
  localparam int CONTROLS = 2;
  localparam string NAME [OUTPUTS] = '{"est_valid", "ring_out_valid", "est_data", "ring_out_data",
                                       "scan_core_out", "scan_ring_out"};
  localparam bit DOMAIN [OUTPUTS] = '{0, 1, 0, 1, 0, 1};
  wire [OUTPUTS-1:0] unknown = {$isunknown(scan_ring_out), $isunknown(scan_core_out),
                                $isunknown(ring_out_data), $isunknown(est_data),
                                $isunknown(ring_out_valid), $isunknown(est_valid)};
  localparam string LEVEL = "pdaf_tile";
`else
  // Top inputs idle, the estimate stream ready
  logic [159:0] s_axis_pix_tdata = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tlast = 1'b0;
  logic         s_axis_pix_tuser = 1'b0;
  logic         m_axis_est_tready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_core_in = '0;
  logic         scan_ring_in = 1'b0;
  wire          s_axis_pix_tready;
  wire  [63:0]  m_axis_est_tdata;
  wire          m_axis_est_tvalid;
  wire          m_axis_est_tlast;
  wire          m_axis_est_tuser;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [15:0]  scan_core_out;
  wire          scan_ring_out;

  pdaf_top dut (.*);

  localparam int OUTPUTS = 9;
  localparam int CONTROLS = 5;
  localparam string NAME [OUTPUTS] = '{"s_axis_pix_tready", "m_axis_est_tvalid", "m_axis_est_tlast",
                                       "m_axis_est_tuser", "ring_out_valid", "m_axis_est_tdata",
                                       "ring_out_data", "scan_core_out", "scan_ring_out"};
  localparam bit DOMAIN [OUTPUTS] = '{0, 0, 0, 0, 1, 0, 1, 0, 1};
  wire [OUTPUTS-1:0] unknown = {$isunknown(scan_ring_out), $isunknown(scan_core_out),
                                $isunknown(ring_out_data), $isunknown(m_axis_est_tdata),
                                $isunknown(ring_out_valid), $isunknown(m_axis_est_tuser),
                                $isunknown(m_axis_est_tlast), $isunknown(m_axis_est_tvalid),
                                $isunknown(s_axis_pix_tready)};
  localparam string LEVEL = "pdaf_top";
`endif

  // Resets at their minimum lengths, released between edges
  bit released [2];
  initial begin
    released = '{0, 0};
    $display("reset xcheck: %s from unknown state, rst_core_n for %0d clk_core cycles, rst_ring_n for %0d clk_ring cycles",
             LEVEL, CORE_RESET_CYCLES, RING_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
        released[0] = 1;
        $display("reset xcheck: rst_core_n released at %0.2f ns", $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring) rst_ring_n = 1'b1;
        released[1] = 1;
        $display("reset xcheck: rst_ring_n released at %0.2f ns", $realtime);
      end
    join
  end

  // Sample every output in the middle of each core cycle
  int unknown_after [OUTPUTS];
  int known_from [OUTPUTS];
  int samples [2];
  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_after[i] = 0;
      known_from[i] = -1;
    end
    samples = '{0, 0};
    wait (released[0] && released[1]);
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    report();
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (released[DOMAIN[i]]) begin
        if (unknown[i]) begin
          unknown_after[i]++;
          known_from[i] = -1;
        end else if (known_from[i] < 0) begin
          known_from[i] = samples[DOMAIN[i]];
        end
      end
    end
    for (int d = 0; d < 2; d++) begin
      if (released[d]) samples[d]++;
    end
  end

  // Results
  task automatic report();
    int faults = 0;
    int unknown_others = 0;
    $display("reset xcheck: %0d core cycles after the later release", RUN_CORE_CYCLES);
    for (int i = 0; i < OUTPUTS; i++) begin
      string kind = i < CONTROLS ? "control" : "other";
      if (unknown_after[i] == 0) begin
        $display("reset xcheck: %s, %s output, known from its domain's release on", NAME[i], kind);
      end else if (known_from[i] >= 0) begin
        $display("reset xcheck: %s, %s output, unknown in %0d samples after release, known from core cycle %0d on",
                 NAME[i], kind, unknown_after[i], known_from[i]);
      end else begin
        $display("reset xcheck: %s, %s output, unknown in %0d samples after release, still unknown at the end",
                 NAME[i], kind, unknown_after[i]);
      end
      if (unknown_after[i] > 0) begin
        if (i < CONTROLS) faults++;
        else unknown_others++;
      end
    end
    if (unknown_others > 0) begin
      $display("reset xcheck: note, %0d other outputs of %s were unknown after reset", unknown_others, LEVEL);
    end
    if (faults > 0) begin
      $display("reset xcheck: FAIL, %0d control outputs of %s unknown after reset", faults, LEVEL);
      $error("reset xcheck failed");
    end else begin
      $display("reset xcheck: PASS, %0d control outputs of %s known after reset", CONTROLS, LEVEL);
    end
    $finish;
  endtask

endmodule
