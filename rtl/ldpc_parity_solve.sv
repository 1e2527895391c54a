// ============================================================================
// ldpc_parity_solve.sv -- core parity solve for the NR base graphs
// ============================================================================

module ldpc_parity_solve #(
  parameter int ROW_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     data_clk,
  input  logic                     rst,
  input  logic                     clear,
  input  logic                     bg,
  input  logic [2:0]               ils,
  input  logic [8:0]               zc,
  input  logic [383:0]             zc_mask,
  input  logic                     unload,
  input  logic [5:0]               unload_base,
  input  logic [1:0]               unload_count,
  input  logic [ROW_UNITS*384-1:0] row_sum,
  input  logic                     advance,
  output logic                     busy,
  output logic                     solved,
  output logic [383:0]             head
);

  // Core groups hold consecutive rows from row 0, so core row r always sits
  // in row unit r mod ROW_UNITS.
  localparam int UNIT_ROW_1 = 1 % ROW_UNITS;
  localparam int UNIT_ROW_2 = 2 % ROW_UNITS;
  localparam int UNIT_ROW_3 = 3 % ROW_UNITS;

  // Until the solve, parity[0] holds the sum of the four core rows,
  // parity[1] row 0, parity[3] row 3 and parity[2] row 2 (BG1) or row 1 (BG2).
  // Afterwards the four registers turn as a ring, one step per advance.
  logic [383:0] parity [4];

  logic [3:0]   rows_done;
  logic [3:0]   rows_now;
  logic         solve_now;
  logic [383:0] unload_sum;
  logic [383:0] paired_row;
  logic [383:0] top_bit;
  logic [383:0] forward_one;
  logic [383:0] back_one;
  logic [383:0] back_105;
  logic [383:0] parity_0;
  logic [383:0] ring;
  logic [383:0] parity_1;
  logic [383:0] parity_3;
  logic         first_rotated;
  logic         shift_105;

  // ==========================================================================
  // Row collection
  // ==========================================================================

  always_comb begin
    unload_sum = '0;
    rows_now   = '0;
    for (int unit = 0; unit < ROW_UNITS; unit++) begin
      if (unit < int'(unload_count)) begin
        unload_sum = unload_sum ^ row_sum[unit*384 +: 384];
        rows_now[unload_base[1:0] + 2'(unit)] = 1'b1;
      end
    end
  end

  assign paired_row = bg ? row_sum[UNIT_ROW_1*384 +: 384] : row_sum[UNIT_ROW_2*384 +: 384];
  assign solve_now  = (rows_done == 4'hf) && !solved;
  assign busy       = solve_now;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rows_done <= '0;
      solved    <= 1'b0;
    end else if (unload) begin
      rows_done <= rows_done | rows_now;
    end else if (solve_now) begin
      solved <= 1'b1;
    end
  end

  // ==========================================================================
  // Solve
  // ==========================================================================

  // Rows 0 and 3 share the shift e on the first parity column and the
  // remaining row has d. BG1 has e = 1, d = 0 except set 6 (e = 0, d = 105).
  // BG2 has e = 1, d = 0 in sets 3 and 7 and e = 0, d = 1 in the others.
  assign first_rotated = bg ? (ils != 3'd3 && ils != 3'd7) : (ils == 3'd6);
  assign shift_105     = !bg && (ils == 3'd6) && (zc == 9'd208);

  assign top_bit     = zc_mask & ~(zc_mask >> 1);
  assign forward_one = (parity[0] >> 1) | (top_bit & {384{parity[0][0]}});
  assign back_one    = ((parity[0] << 1) & zc_mask) | 384'(|(parity[0] & top_bit));

  // Set 6 at Zc = 208 is the only case where 105 mod Zc is not 1
  always_comb begin
    back_105 = '0;
    for (int bit_index = 0; bit_index < 208; bit_index++) begin
      back_105[bit_index] = parity[0][(bit_index + 103) % 208];
    end
  end

  assign parity_0 = !first_rotated ? parity[0] : (shift_105 ? back_105 : back_one);
  assign ring     = !first_rotated ? forward_one : parity_0;
  assign parity_1 = parity[1] ^ ring;
  assign parity_3 = parity[3] ^ ring;

  always_ff @(posedge data_clk) begin
    if (clear) begin
      parity[0] <= '0;
    end else if (unload) begin
      parity[0] <= parity[0] ^ unload_sum;
      if (rows_now[0]) begin
        parity[1] <= row_sum[383:0];
      end
      if (rows_now[bg ? 1 : 2]) begin
        parity[2] <= paired_row;
      end
      if (rows_now[3]) begin
        parity[3] <= row_sum[UNIT_ROW_3*384 +: 384];
      end
    end else if (solve_now) begin
      parity[0] <= parity_0;
      parity[1] <= parity_1;
      parity[2] <= parity[2] ^ (bg ? parity_1 : parity_3);
      parity[3] <= parity_3;
    end else if (advance) begin
      parity[0] <= parity[1];
      parity[1] <= parity[2];
      parity[2] <= parity[3];
      parity[3] <= parity[0];
    end
  end

  assign head = parity[0];

endmodule
