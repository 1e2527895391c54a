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
    localparam int WIDTH = 384 + (1 << step) - 1;

    for (genvar bit_index = 0; bit_index < 767; bit_index++) begin : g_bit
      if (bit_index + (1 << step) < 767 && bit_index < WIDTH) begin : g_used
        assign level[step][bit_index] = shift[step] ? level[step + 1][bit_index + (1 << step)] : level[step + 1][bit_index];
      end else if (bit_index < WIDTH) begin : g_top
        assign level[step][bit_index] = !shift[step] && level[step + 1][bit_index];
      end else begin : g_unused
        assign level[step][bit_index] = 1'b0;
      end
    end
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
