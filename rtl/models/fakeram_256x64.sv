// ============================================================================
// fakeram_256x64.sv -- behavioural model of the fakeram_256x64 macro
// ============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A write replaces the whole word and returns the old one on rd_out
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
