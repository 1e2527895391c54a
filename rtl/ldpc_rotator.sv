// ============================================================================
// ldpc_rotator.sv -- two-stage cyclic shifter for one LDPC column
// ============================================================================

module ldpc_rotator (
  input  logic         clk,
  input  logic [383:0] column_in,
  input  logic [4:0]   right_high,
  input  logic [4:0]   left_high,
  input  logic [3:0]   right_low,
  input  logic [3:0]   left_low,
  input  logic [383:0] zc_mask,
  output logic [383:0] rotated
);

  logic [383:0] right_part;
  logic [383:0] left_part;

  // Coarse levels (shifts of 256 down to 16)
  always_ff @(posedge clk) begin
    right_part <= column_in >> {right_high, 4'd0};
    left_part  <= column_in << {left_high, 4'd0};
  end

  // Fine levels, merge and mask
  // The left half moves bits at and above the shift past Zc, so the mask is
  // what keeps the row register clean above Zc.
  always_ff @(posedge clk) begin
    rotated <= ((right_part >> right_low) | (left_part << left_low)) & zc_mask;
  end

endmodule
