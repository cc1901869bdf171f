// Estimate bank array

module top_bank_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write,
  input  logic [2:0]  write_row,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic [2:0]  read_row,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  // Hold a write that meets a read of the same bank
  // The held write goes in the next cycle without a check, because the back
  // pass reads and the forward pass writes each row only once in eight cycles.
  logic        collision;
  logic        held;
  logic [2:0]  held_row;
  logic [8:0]  held_address;
  logic [63:0] held_data;

  assign collision = write & read & (write_row == read_row) & (write_address[8] == read_address[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= collision;
    end
  end

  always_ff @(posedge clk) begin
    if (collision) begin
      held_row <= write_row;
      held_address <= write_address;
      held_data <= write_data;
    end
  end

  // Drive the two banks of each row
  logic [63:0] bank_data [8][2];

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic        row_held;
    logic        row_write;
    logic [8:0]  row_address;
    logic [63:0] row_data;

    assign row_held = held & (held_row == 3'(row));
    assign row_write = row_held | (write & (write_row == 3'(row)));
    assign row_address = row_held ? held_address : write_address;
    assign row_data = row_held ? held_data : write_data;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic read_hit;
      logic write_hit;

      assign read_hit = read & (read_row == 3'(row)) & (read_address[8] == 1'(bank));
      assign write_hit = row_write & (row_address[8] == 1'(bank));

      sram_sp_256x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (read_hit | write_hit),
        .write      (~read_hit),
        .address    (read_hit ? read_address[7:0] : row_address[7:0]),
        .write_data (row_data),
        .read_data  (bank_data[row][bank])
      );
    end
  end

  // Select the word read in the previous cycle
  logic [2:0] read_row_last;
  logic       read_bank_last;

  always_ff @(posedge clk) begin
    if (read) begin
      read_row_last <= read_row;
      read_bank_last <= read_address[8];
    end
  end

  assign read_data = bank_data[read_row_last][read_bank_last];

endmodule
