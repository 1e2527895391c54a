// ============================================================================
// ldpc_rotator.sv -- cyclic shifter for one LDPC column
// ============================================================================

module ldpc_rotator (
  input  logic         clk,
  input  logic [766:0] doubled,
  input  logic [8:0]   shift,
  input  logic [383:0] zc_mask,
  input  logic         entry,
  output logic [383:0] rotated
);

  // The doubled column holds the Zc bits twice, back to back, so a right
  // shift by s below Zc is the rotation. The levels run from the largest
  // step down, so that each keeps only the bits that later levels can reach.
  logic [766:0] level [10];

  assign level[9] = doubled;

  for (genvar step = 8; step >= 0; step--) begin : g_level
    localparam logic [766:0] USED = {767{1'b1}} >> (767 - 384 - (1 << step) + 1);

    assign level[step] = (shift[step] ? (level[step + 1] >> (1 << step)) : level[step + 1]) & USED;
  end

  // Bits from Zc upwards are masked, and a row without an entry in this
  // column gets zero, so the row register can always add
  always_ff @(posedge clk) begin
    if (!entry) begin
      rotated <= '0;
    end else begin
      rotated <= level[0][383:0] & zc_mask;
    end
  end

endmodule
