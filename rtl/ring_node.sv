// Configuration ring node

module ring_node #(
  parameter bit SERVES_ACCESS = 1'b1,
  // Hop count of the last node behind this one whose writes it refuses
  // while refuse_writes is 1 (the top's entry: 8, tile 7)
  parameter logic [3:0] LAST_HOP = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic [15:0] out_data,
  output logic        out_valid,

  output logic        commit_header,
  input  logic [1:0]  commit_status,
  input  logic        locked,
  input  logic        refuse_writes,
  input  logic        later_writable,

  output logic [6:0]  header_address,
  input  logic        header_readable,
  input  logic        header_writable,
  output logic [6:0]  access_address,
  input  logic [14:0] read_data,
  output logic        write_enable,
  output logic [14:0] write_data,
  output logic        write_open
);

  localparam logic [1:0] STATUS_PENDING = 2'b00;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b11;

  localparam logic [1:0] OPERATION_READ = 2'b00;
  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_COMMIT = 2'b10;

  localparam logic [1:0] DATA_PASS = 2'b00;
  localparam logic [1:0] DATA_READ = 2'b01;
  localparam logic [1:0] DATA_ZERO = 2'b10;
  localparam logic [1:0] DATA_WRITE = 2'b11;

  logic        word_valid;
  logic [15:0] word;
  logic        packet_open;
  logic [1:0]  data_action;
  logic [6:0]  address_held;

  logic        is_header;
  logic        is_data;
  logic [1:0]  status;
  logic [1:0]  operation;
  logic [3:0]  hop_count;
  logic        pending;
  logic        is_access;
  logic        acts;
  logic        refuses;
  logic [1:0]  next_status;
  logic [3:0]  next_hop_count;
  logic [1:0]  next_action;
  logic [15:0] next_word;

  // Capture the input word at the edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= in_data;
  end

  // Split the word
  assign is_header = word_valid && word[15];
  assign is_data = word_valid && !word[15];
  assign status = word[14:13];
  assign operation = word[12:11];
  assign hop_count = word[10:7];
  assign header_address = word[6:0];
  assign pending = status == STATUS_PENDING;
  assign is_access = operation != OPERATION_COMMIT;
  assign acts = SERVES_ACCESS && pending && is_access && hop_count == 4'd0;
  assign commit_header = is_header && pending && !is_access;

  // A pending write to a configuration register of a node behind this one,
  // refused here while refuse_writes is 1 (later_writable decodes that
  // node's map from the header's address)
  assign refuses = SERVES_ACCESS && refuse_writes && later_writable && pending && operation == OPERATION_WRITE
                   && hop_count != 4'd0 && hop_count <= LAST_HOP;

  // Decide the header's outcome and the action on its data word
  always_comb begin
    next_status = status;
    next_hop_count = hop_count;
    next_action = DATA_PASS;
    if (commit_header) begin
      next_status = commit_status;
    end else if (acts) begin
      if (operation == OPERATION_READ && header_readable) begin
        next_status = STATUS_DONE;
        next_action = DATA_READ;
      end else if (operation == OPERATION_READ) begin
        next_status = STATUS_NO_REGISTER;
        next_action = DATA_ZERO;
      end else if (operation == OPERATION_WRITE && header_writable && locked) begin
        next_status = STATUS_REFUSED;
      end else if (operation == OPERATION_WRITE && header_writable) begin
        next_status = STATUS_DONE;
        next_action = DATA_WRITE;
      end else begin
        next_status = STATUS_NO_REGISTER;
      end
    end else if (refuses) begin
      // Answered as the addressed node answers a refused write
      next_status = STATUS_REFUSED;
      next_hop_count = 4'd0;
    end else if (SERVES_ACCESS && pending && is_access) begin
      next_hop_count = hop_count - 4'd1;
    end
  end

  // Remember the open packet until its data word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (is_header) begin
      packet_open <= 1'b1;
    end else if (is_data) begin
      packet_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      data_action <= next_action;
      address_held <= header_address;
    end
  end

  assign access_address = address_held;
  assign write_open = packet_open && data_action == DATA_WRITE;
  assign write_enable = is_data && write_open;
  assign write_data = word[14:0];

  // Build the outgoing word
  always_comb begin
    next_word = word;
    if (is_header) begin
      next_word = {1'b1, next_status, operation, next_hop_count, header_address};
    end else if (data_action == DATA_READ) begin
      next_word = {1'b0, read_data};
    end else if (data_action == DATA_ZERO) begin
      next_word = 16'd0;
    end
  end

  // Drive the output at the edge, dropping data words that follow no header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= is_header || (is_data && packet_open);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 16'd0;
    end else if (is_header || (is_data && packet_open)) begin
      out_data <= next_word;
    end
  end

endmodule
