// ============================================================================
// turbo_tile.sv -- corner-turn store of eight interleaver columns
// ============================================================================

module turbo_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [1:0]   group,
  input  logic [4:0]   lane_offset,

  input  logic         capture_valid,
  input  logic         capture_half,
  input  logic [4:0]   capture_segment,
  input  logic [383:0] capture_data,

  input  logic [7:0]   tail_row,
  input  logic [4:0]   tail_mask,
  input  logic [4:0]   tail_first,
  input  logic [4:0]   tail_second,

  input  logic [2:0]   emit_column,
  input  logic [1:0]   emit_chunk,
  output logic [119:0] emit_data
);

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // A column holds 17 segments of twelve data rows. Row t of a segment sits
  // at bits 2t (first stream: c, or z shifted by one) and 2t + 1 (second
  // parity). Column slot u of group g is column P[8g + u], whose lane in a
  // 32-bit block of a slot row is 4 ((bitrev3(u) + e / 4) mod 8) + e mod 4,
  // with e = bitrev2(g) + lane_offset.
  localparam int SEGMENTS = 17;

  logic [4:0] lane_base;
  logic [1:0] lane_low;
  logic [2:0] lane_turn;

  assign lane_base = 5'({group[0], group[1]}) + lane_offset;
  assign lane_low  = lane_base[1:0];
  assign lane_turn = lane_base[4:2];

  function automatic logic [2:0] reverse3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Eight lanes of every block, turned so that bit u belongs to slot u
  logic [11:0][7:0] lanes;
  logic [11:0][7:0] slots;

  always_comb begin
    for (int block = 0; block < 12; block++) begin
      for (int k = 0; k < 8; k++)
        lanes[block][k] = capture_data[32 * block + 4 * k + 32'(lane_low)];
      for (int u = 0; u < 8; u++)
        slots[block][u] = lanes[block][3'(reverse3(3'(u)) + lane_turn)];
    end
  end

  // Tail bits of the last data row replace the slot data. Only columns 27
  // to 31 can have them, and the group decides which slots those are.
  logic [7:0] tail_row_local;
  logic [4:0] tail_segment;
  logic [3:0] tail_block;

  assign tail_row_local = tail_row;
  assign tail_segment   = 5'(tail_row_local / 8'd12);
  assign tail_block     = 4'(tail_row_local - 8'(tail_segment) * 8'd12);

  function automatic logic [4:0] slot_column(input logic [1:0] g, input logic [2:0] u);
    return {reverse3(u), g[0], g[1]};
  endfunction

  logic [11:0][7:0] captured;

  logic [7:0][4:0] slot_columns;
  logic [7:0][2:0] slot_tails;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      slot_columns[u] = slot_column(group, 3'(u));
      slot_tails[u]   = 3'(slot_columns[u] - 5'd27);
    end
  end

  always_comb begin
    captured = slots;
    if (capture_segment == tail_segment) begin
      for (int u = 0; u < 8; u++) begin
        if (slot_columns[u] >= 5'd27 && tail_mask[slot_tails[u]])
          captured[tail_block][u] = capture_half ? tail_second[slot_tails[u]]
                                                 : tail_first[slot_tails[u]];
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // One clock gate per segment and stream replaces a load enable on every
  // flop, since the kit has no flop with an enable
  logic [7:0][SEGMENTS-1:0][23:0] store;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic segment_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (capture_valid && capture_segment == 5'(segment)
                             && capture_half == 1'(half))),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      for (genvar u = 0; u < 8; u++) begin : g_slot
        logic [11:0] bits;

        always_ff @(posedge segment_clk) begin
          for (int row = 0; row < 12; row++)
            bits[row] <= captured[row][u];
        end

        for (genvar row = 0; row < 12; row++) begin : g_row
          assign store[u][segment][2 * row + half] = bits[row];
        end
      end
    end
  end

  // ==========================================================================
  // Emission
  // ==========================================================================

  // Five segments of one column a cycle, from segment 5 x chunk. The last
  // chunk has two segments, the rest of it reads as zero.
  always_comb begin
    emit_data = '0;
    for (int part = 0; part < 5; part++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        if (emit_chunk == 2'(chunk) && 5 * chunk + part < SEGMENTS)
          emit_data[24 * part +: 24] = store[emit_column][5 * chunk + part];
      end
    end
  end

endmodule
