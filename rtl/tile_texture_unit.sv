// Texture unit

module tile_texture_unit (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             accept,
  input  logic             accumulate,
  input  logic [1:0]       restart,
  input  logic             half_end,
  input  logic             advance,
  input  logic [9:0]       sample,
  input  logic [9:0]       sample_before,
  input  logic             parameter_set,
  input  logic [1:0][13:0] texture_min,
  output logic             low_texture,
  output logic [3:0]       texture_class
);

  logic        result_clk;
  logic [13:0] texture;
  logic [3:0]  bit_length;

  tile_difference_unit u_sum (
    .clk        (clk),
    .test_mode  (test_mode),
    .accept     (accept),
    .accumulate (accumulate),
    .restart    (restart),
    .half_end   (half_end),
    .sample_a   (sample),
    .sample_b   (sample_before),
    .window_sum (texture)
  );

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  // Find the bit length of the texture sum
  always_comb begin
    bit_length = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (texture[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge result_clk) begin
    low_texture <= parameter_set ? (texture < texture_min[1]) : (texture < texture_min[0]);
    texture_class <= bit_length;
  end

endmodule
