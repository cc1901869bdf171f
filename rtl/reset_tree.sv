// Reset distribution tree

module reset_tree (
  input  logic       clk,
  input  logic       root_n,
  output logic [7:0] tile_n,
  output logic       local_n
);

  logic [1:0] branch_n;
  logic       local_branch_n;
  logic       local_leaf_n;

  // Branch per tile row, and one for the top's own logic
  // The copies are equal by design and must be kept apart in synthesis to hold the fanout.
  always_ff @(posedge clk) begin
    branch_n <= {2{root_n}};
    local_branch_n <= root_n;
  end

  // Leaf per tile
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      tile_n[i] <= branch_n[i / 4];
    end
    local_leaf_n <= local_branch_n;
  end

  // Match the tile's own edge register
  always_ff @(posedge clk) begin
    local_n <= local_leaf_n;
  end

endmodule
