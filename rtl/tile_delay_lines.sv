// Sample delay lines

module tile_delay_lines #(
  parameter int NSHIFT = 32,
  parameter int LEFT_COPIES = 3,
  parameter int RIGHT_SOURCES = 2,
  parameter int LEFT_SOURCES = 2,
  parameter int LOADS = 32,
  parameter int SHARE = 5
) (
  input  logic                          clk,
  input  logic                          test_mode,
  input  logic                          accept,
  input  logic [LOADS-1:0]              load,
  input  logic [RIGHT_SOURCES-1:0][9:0] right_sample,
  input  logic [LEFT_SOURCES-1:0][9:0]  left_sample,
  output logic [NSHIFT-1:0][9:0]        right_tap,
  output logic [LEFT_COPIES-1:0][9:0]   left_tap,
  output logic [9:0]                    left_previous
);

  localparam int H = NSHIFT / 2;
  localparam int RIGHT_MUXES = 10 * (NSHIFT - 1);
  localparam int LEFT_MUXES = 10 * (H - 1);
  localparam int COPY_MUXES = 10 * LEFT_COPIES;

  logic              line_clk;
  logic [H-1:0][9:0] left_line;

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  // Shift the right line, or fill it at a row start
  always_ff @(posedge line_clk) begin
    right_tap[0] <= right_sample[0];
    for (int k = 1; k < NSHIFT; k++) begin
      for (int b = 0; b < 10; b++) begin
        right_tap[k][b] <= load[(10 * (k - 1) + b) / SHARE] ? right_sample[k / SHARE][b] : right_tap[k-1][b];
      end
    end
  end

  // Shift the left line, its output copies and the texture tap
  always_ff @(posedge line_clk) begin
    left_line[0] <= left_sample[0];
    for (int k = 1; k < H; k++) begin
      for (int b = 0; b < 10; b++) begin
        left_line[k][b] <= load[(RIGHT_MUXES + 10 * (k - 1) + b) / SHARE] ? left_sample[k / SHARE][b] : left_line[k-1][b];
      end
    end
    for (int c = 0; c < LEFT_COPIES; c++) begin
      for (int b = 0; b < 10; b++) begin
        left_tap[c][b] <= load[(RIGHT_MUXES + LEFT_MUXES + 10 * c + b) / SHARE] ? left_sample[(H + c) / SHARE][b] : left_line[H-1][b];
      end
    end
    for (int b = 0; b < 10; b++) begin
      left_previous[b] <= load[(RIGHT_MUXES + LEFT_MUXES + COPY_MUXES + b) / SHARE] ? left_sample[(H + LEFT_COPIES) / SHARE][b] : left_tap[LEFT_COPIES-1][b];
    end
  end

endmodule
