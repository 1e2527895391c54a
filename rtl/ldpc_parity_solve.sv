// ============================================================================
// ldpc_parity_solve.sv -- core parity solve for the NR base graphs
// ============================================================================

module ldpc_parity_solve #(
  parameter int ROW_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     bg,
  input  logic [2:0]               ils,
  input  logic [8:0]               zc,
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
  // in row unit r mod ROW_UNITS
  localparam int UNIT_ROW_3 = 3 % ROW_UNITS;

  // Lifting sizes a * 2^j of TS 38.212 Table 5.3.2-1, that is every size up
  // to 384 whose odd part is at most 15
  function automatic bit lifting_size(input int value);
    int odd_part;
    if (value < 2 || value > 384) begin
      return 1'b0;
    end
    odd_part = value;
    while (odd_part % 2 == 0) begin
      odd_part = odd_part / 2;
    end
    return odd_part <= 15;
  endfunction

  // With the core row sums l0..l3 and their total s, the double diagonal
  // gives p0 = s rotated back by d, then p1 = l0 + r, p3 = l3 + r and
  // p2 = l2 + p3 (BG1) or l1 + p1 (BG2), where r is p0 rotated by e.
  // The registers hold s, l0, the pair sum (l2 + l3 or l0 + l1) and l3.
  logic [383:0] total;
  logic [383:0] row_0;
  logic [383:0] pair;
  logic [383:0] row_3;

  logic [3:0]   rows_done;
  logic [3:0]   rows_now;
  logic         solve_now;
  logic [383:0] unload_sum;
  logic [383:0] pair_sum;
  logic         pair_group;

  // ==========================================================================
  // Row collection
  // ==========================================================================

  always_comb begin
    rows_now = '0;
    for (int unit = 0; unit < ROW_UNITS; unit++) begin
      if (unit < int'(unload_count)) begin
        rows_now[unload_base[1:0] + 2'(unit)] = 1'b1;
      end
    end
  end

  // With one or two row units every core group is full and lies on one side
  // of row 2, so the sums need no gating per unit
  if (4 % ROW_UNITS == 0) begin : g_whole_groups
    always_comb begin
      unload_sum = '0;
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        unload_sum = unload_sum ^ row_sum[unit*384 +: 384];
      end
    end

    assign pair_group = (unload_base[1] != bg);
    assign pair_sum   = unload_sum;
  end else begin : g_split_groups
    assign pair_group = 1'b1;

    always_comb begin
      unload_sum = '0;
      pair_sum   = '0;
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        if (unit < int'(unload_count)) begin
          unload_sum = unload_sum ^ row_sum[unit*384 +: 384];
          if ((unload_base[1:0] + 2'(unit) >= 2'd2) != bg) begin
            pair_sum = pair_sum ^ row_sum[unit*384 +: 384];
          end
        end
      end
    end
  end

  assign solve_now = (rows_done == 4'hf) && !solved;
  assign busy      = solve_now;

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

  // Every register has its own clock gate in place of a load enable on each
  // of its flops
  logic [4:0] register_load;
  logic [4:0] register_clk;

  assign register_load[0] = clear || unload;
  assign register_load[1] = clear || (unload && pair_group);
  assign register_load[2] = unload && rows_now[0];
  assign register_load[3] = unload && rows_now[3];
  assign register_load[4] = solve_now || advance;

  for (genvar index = 0; index < 5; index++) begin : g_clock_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (register_load[index] | rst),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  // The total and the pair sum are kept as complements, which the sums
  // leave as they are, because every use reads them true and the kit's
  // flops have only an inverted output
  logic [383:0] total_inverted;
  logic [383:0] pair_inverted;

  always_ff @(posedge register_clk[0]) begin
    if (clear) begin
      total_inverted <= '1;
    end else begin
      total_inverted <= total_inverted ^ unload_sum;
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (clear) begin
      pair_inverted <= '1;
    end else begin
      pair_inverted <= pair_inverted ^ pair_sum;
    end
  end

  assign total = ~total_inverted;
  assign pair  = ~pair_inverted;

  // Rows 0 and 3 are kept as complements. They are straight copies of the
  // row units' registers, and the kit's flops have only an inverted output,
  // so a true copy would cost an inverter for every bit.
  always_ff @(posedge register_clk[2]) begin
    row_0 <= ~row_sum[383:0];
  end

  always_ff @(posedge register_clk[3]) begin
    row_3 <= ~row_sum[UNIT_ROW_3*384 +: 384];
  end

  // ==========================================================================
  // Rotations of the total
  // ==========================================================================

  // Rows 0 and 3 share the shift e on the first parity column and the
  // remaining row has d. BG1 has e = 1, d = 0 except set 6 (e = 0, d = 105).
  // BG2 has e = 1, d = 0 in sets 3 and 7 and e = 0, d = 1 in the others.
  logic first_shifted;
  logic back_by_105;

  assign first_shifted = bg ? (ils == 3'd3 || ils == 3'd7) : (ils != 3'd6);
  assign back_by_105   = !bg && (ils == 3'd6) && (zc == 9'd208);

  // top_bit marks bit Zc - 1. It can sit only at the 51 lifting sizes, so
  // the other bits of the one-bit rotations are plain wires.
  logic [383:0] top_bit;
  logic [383:0] forward_one;
  logic [383:0] back_one;
  logic [383:0] back_105;
  logic [383:0] rotated;

  for (genvar bit_index = 0; bit_index < 384; bit_index++) begin : g_top_bit
    if (lifting_size(bit_index + 1)) begin : g_size
      assign top_bit[bit_index] = (zc == 9'(bit_index + 1));
    end else begin : g_none
      assign top_bit[bit_index] = 1'b0;
    end
  end

  assign forward_one = {1'b0, total[383:1]} | (top_bit & {384{total[0]}});
  assign back_one    = {total[382:0] & ~top_bit[382:0], |(total & top_bit)};

  // Set 6 at Zc = 208 is the only case where 105 mod Zc is not 1
  assign back_105 = {176'd0, total[102:0], total[207:103]};

  // The choice of rotation is fixed for a job and is kept as one-hot
  // flops, which makes each bit an AND-OR rather than a chain of muxes
  logic [2:0] rotate_select;

  always_ff @(posedge clk) begin
    rotate_select <= {back_by_105, !first_shifted && !back_by_105, first_shifted};
  end

  assign rotated = (forward_one & {384{rotate_select[0]}}) |
                   (back_one & {384{rotate_select[1]}}) |
                   (back_105 & {384{rotate_select[2]}});

  // ==========================================================================
  // Parity columns in order
  // ==========================================================================

  // The head register walks p0 to p3 twice, once for the write-back and
  // once for the column FIFO, one column per advance. The next column is
  // kept one-hot for the same reason as the rotation.
  logic [3:0]   column_select;
  logic [3:0]   next_select;
  logic         total_only;
  logic [383:0] column_base;
  logic [383:0] column_value;

  assign column_select = solve_now ? 4'b0001 : next_select;
  assign total_only    = column_select[0] && rotate_select[0];

  assign column_base = (total & {384{total_only}}) |
                       (~row_0 & {384{column_select[1]}}) |
                       (pair & {384{column_select[2]}}) |
                       (~row_3 & {384{column_select[3]}});

  assign column_value = column_base ^ (rotated & {384{!total_only}});

  always_ff @(posedge clk) begin
    if (solve_now || advance) begin
      next_select <= {column_select[2:0], column_select[3]};
    end
  end

  always_ff @(posedge register_clk[4]) begin
    head <= column_value;
  end

endmodule
