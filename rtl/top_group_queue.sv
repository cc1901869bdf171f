// Back-pass group queue

module top_group_queue (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       push,
  input  logic [7:0] push_last_window,
  input  logic       push_set,
  input  logic       push_frame_first,
  input  logic       push_malformed,
  input  logic       take,
  output logic       head_valid,
  output logic [7:0] head_last_window,
  output logic       head_set,
  output logic       head_frame_first,
  output logic       head_malformed
);

  // The head register is the 80th entry, so the array holds 79
  localparam int Depth = 79;

  logic [10:0] incoming;
  logic [10:0] stored [Depth];
  logic [10:0] head;
  logic [10:0] oldest;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [6:0]  held;
  logic        head_free;
  logic        refill;
  logic        bypass;
  logic        write;

  assign incoming = {push_last_window, push_set, push_frame_first, push_malformed};

  // Decide where a pushed group goes
  assign head_free = !head_valid || take;
  assign refill = head_free && (held != 7'd0);
  assign bypass = head_free && (held == 7'd0) && push;
  assign write = push && !bypass;

  // Store the array behind one clock gate per entry
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic       entry_clock;
    logic [10:0] value;

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (write && (write_pointer == 7'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= incoming;
    end

    assign stored[i] = value;
  end

  // Advance the pointers and the count
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == 7'(Depth - 1)) ? 7'd0 : write_pointer + 7'd1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == 7'(Depth - 1)) ? 7'd0 : read_pointer + 7'd1;
      end
      held <= held + 7'(write) - 7'(refill);
    end
  end

  // Load the head from the array, or straight from the push when it is empty
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill || bypass;
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < Depth; i++) begin
      if (read_pointer == 7'(i)) begin
        oldest = stored[i];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (refill) begin
      head <= oldest;
    end else if (bypass) begin
      head <= incoming;
    end
  end

  assign head_last_window = head[10:3];
  assign head_set = head[2];
  assign head_frame_first = head[1];
  assign head_malformed = head[0];

endmodule
