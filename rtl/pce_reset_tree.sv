// ==========================================================================
// pce_reset_tree.sv : synchronous reset register tree
// ==========================================================================

module pce_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       released,
  output logic [3:0] reset
);

  logic       root;
  logic [1:0] branch;
  logic [3:0] leaf;

  // --------------------------------------------------------------------------
  // Root, west and east branches, unit leaves
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    root <= rst_n;
  end

  always_ff @(posedge clk) begin
    branch[0] <= root;
    branch[1] <= root;
  end

  always_ff @(posedge clk) begin
    leaf[0] <= branch[0];
    leaf[1] <= branch[0];
    leaf[2] <= branch[1];
    leaf[3] <= branch[1];
  end

  assign reset = ~leaf;

  // rst_n high at the three previous edges, read along the ingress leaf
  assign released = root & branch[0] & leaf[0];

endmodule
