// Tile register activity harness

`timescale 1ns/1ps

module tile_activity_harness;

  // ACTIVITY_BENCH names the locked bench, ACTIVITY_TILE the tile in it
  `ACTIVITY_BENCH bench ();

  localparam int TAIL_CYCLES = 24;

  // Count every edge out of core reset, or only those of the stream at the
  // tile and the latency behind its last beat (ACTIVITY_STREAM)
  bit     counting = 1'b0;
  bit     seen_beat = 1'b0;
  int     quiet = 0;
  longint cycles = 0;
  longint beats = 0;
  longint edge_count = 0;
  longint first_edge = -1;
  longint last_edge = -1;

  // Sample the tile's inputs and its registered reset before the edge
  always @(posedge `ACTIVITY_TILE.clk_core) begin
    bit beat;
    beat = `ACTIVITY_TILE.row_valid === 1'b1 && `ACTIVITY_TILE.u_control.core_rst_n === 1'b1;
    edge_count++;
    if (beat) begin
      seen_beat = 1'b1;
      quiet = 0;
    end else begin
      quiet++;
    end
`ifdef ACTIVITY_STREAM
    counting = seen_beat && quiet <= TAIL_CYCLES;
`else
    counting = `ACTIVITY_TILE.u_control.core_rst_n === 1'b1;
`endif
    if (counting) begin
      cycles++;
      if (beat) beats++;
      if (first_edge < 0) first_edge = edge_count;
      last_edge = edge_count;
    end
  end

  `include "registers.svh"

  final begin
`ifdef ACTIVITY_STREAM
    $display("tile activity: window stream cycles %0d beats %0d first %0d last %0d", cycles, beats, first_edge, last_edge);
`else
    $display("tile activity: window run cycles %0d beats %0d first %0d last %0d", cycles, beats, first_edge, last_edge);
`endif
    print_counts();
  end

endmodule
