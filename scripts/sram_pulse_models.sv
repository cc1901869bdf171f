// SRAM check models for the clock pulse check

`timescale 1ns/1ps

// Pulses and accesses of one clock pin
module sram_pulse_port #(
  parameter string PORT = "clk"
) (
  input logic clk,
  input logic enable
);

  localparam int REPORTED = 5;

  int pulses = 0;
  int accesses = 0;
  int idle = 0;
  int unknown = 0;
  int cycles = 0;
  string name;

  // Name the macro as the netlist does, without the bench's path
  function automatic string macro_name(input string path);
    string plain = "";
    int start = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") plain = {plain, path.substr(i, i)};
    end
    for (int i = 0; i + 4 <= plain.len(); i++) begin
      if (plain.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    plain = plain.substr(start, plain.len() - 1);
    for (int i = plain.len() - 1; i > 0; i--) begin
      if (plain[i] == ".") return plain.substr(0, i - 1);
    end
    return plain;
  endfunction

  initial name = macro_name($sformatf("%m"));

  always @(posedge pdaf_top_tb.clk_core) cycles++;

  // Count every rise of the pin by the port's enable at that edge
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      pulses++;
      if (enable === 1'b1) begin
        accesses++;
      end else if (enable === 1'b0) begin
        idle++;
        if (idle <= REPORTED)
          $display("sram pulses: ERROR %s %s pulsed without access at %0.3f ns, clk_core cycle %0d",
                   name, PORT, $realtime, cycles);
      end else begin
        unknown++;
        if (unknown <= REPORTED)
          $display("sram pulses: ERROR %s %s pulsed with its enable unknown at %0.3f ns, clk_core cycle %0d",
                   name, PORT, $realtime, cycles);
      end
    end
  end

  final begin
    $display("sram pulses: port %s %s: %0d pulses, %0d accesses, %0d without access, %0d with unknown enable, %0d clk_core cycles",
             name, PORT, pulses, accesses, idle, unknown, cycles);
    if (pulses == 0) $display("sram pulses: ERROR %s %s never pulsed", name, PORT);
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

  sram_pulse_port #(.PORT("clk")) u_clk (.clk(clk), .enable(ce_in));

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  sram_pulse_port #(.PORT("rclk")) u_rclk (.clk(rclk), .enable(ren_in));
  sram_pulse_port #(.PORT("wclk")) u_wclk (.clk(wclk), .enable(wen_in));

endmodule
