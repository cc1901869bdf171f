// SRAM clock gate

module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Drive the macro's 25 fF clock pin from beside it. The kit's SRAM views
  // charge every clock edge, so the clock passes only with an access.
  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
