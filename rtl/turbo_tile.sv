// ============================================================================
// turbo_tile.sv -- corner-turn store of eight interleaver columns
// ============================================================================

module turbo_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [4:0]   first_column,
  input  logic [4:0]   lane_offset,

  input  logic         capture_valid,
  input  logic         capture_half,
  input  logic [4:0]   capture_segment,
  input  logic [383:0] capture_data,

  input  logic [4:0]   tail_segment,
  input  logic [3:0]   tail_block,
  input  logic [4:0]   tail_mask,
  input  logic [4:0]   tail_first,
  input  logic [4:0]   tail_second,

  input  logic         transfer,
  input  logic [7:0]   emit_column,
  input  logic [3:0]   emit_chunk,
  output logic [119:0] emit_data
);

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // A column holds 16 segments of twelve data rows. A 17th segment would hold
  // only data row 192, which exists at K = 6144 alone and holds tail bits
  // there, so the engine puts those in at read-out. Row t of a segment sits
  // at bits 2t (first stream: c, or z shifted by one) and 2t + 1 (second
  // parity). Slot u holds read-out column j = first_column + u, whose
  // interleaver column is P[j]. In a 32-bit block of a slot row its lane is
  // P[j] + lane_offset.
  localparam int SEGMENTS = 16;

  function automatic logic [4:0] permutation(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], column[4]};
  endfunction

  // Per slot: interleaver column, tail index and lane mask. The lane index
  // is registered, because the sum ahead of the 32-bit decoder failed setup.
  // A read returns at least three cycles after the first column and the
  // offset are set, and a capture without a read has no data bits.
  logic [39:0]  slot_columns;
  logic [23:0]  slot_tails;
  logic [39:0]  slot_lane_index;
  logic [255:0] slot_lanes;

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      logic [4:0] permuted;
      permuted                 = permutation(first_column + 5'(u));
      slot_columns[5 * u +: 5] = permuted;
      slot_tails[3 * u +: 3]   = 3'(permuted - 5'd27);
      slot_lanes[32 * u +: 32] = 32'd1 << slot_lane_index[5 * u +: 5];
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++)
      slot_lane_index[5 * u +: 5] <= slot_columns[5 * u +: 5] + lane_offset;
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Bit 12u + row of captured is data row row of slot u, the block's bit
  // under the slot's lane mask. Tail bits of the last data row replace the
  // slot data. Only columns 27 to 31 can have them.
  logic [95:0] captured;

  always_comb begin
    for (int block = 0; block < 12; block++) begin
      for (int u = 0; u < 8; u++) begin
        captured[12 * u + block] = |(capture_data[32 * block +: 32] & slot_lanes[32 * u +: 32]);
        if (capture_segment == tail_segment && 4'(block) == tail_block
            && slot_columns[5 * u +: 5] >= 5'd27 && tail_mask[slot_tails[3 * u +: 3]])
          captured[12 * u + block] = capture_half ? tail_second[slot_tails[3 * u +: 3]]
                                                  : tail_first[slot_tails[3 * u +: 3]];
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The capture store fills segment by segment, each segment and stream on
  // a clock gate of its own since the kit has no flop with an enable. A
  // transfer copies it whole into the emit store, so the next group can be
  // captured while this one is emitted, and only the emit store needs the
  // read-out select.
  // Bit 24 (16u + segment) + 2 row + stream of store and held
  localparam int BITS = 8 * SEGMENTS * 24;

  logic [BITS-1:0] store;
  logic [BITS-1:0] held;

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
          bits <= captured[12 * u +: 12];
        end

        for (genvar row = 0; row < 12; row++) begin : g_row
          assign store[24 * (SEGMENTS * u + segment) + 2 * row + half] = bits[row];
        end
      end
    end
  end

  logic transfer_clk;

  clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (rst | transfer),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // The emit store keeps the complement. The kit's flops have only an
  // inverted output, so a true copy would cost an inverter for every bit.
  always_ff @(posedge transfer_clk) begin
    held <= ~store;
  end

  // ==========================================================================
  // Emission
  // ==========================================================================

  // Column first, then five segments of it from segment 5 x chunk. The
  // last chunk has one segment, the rest of it reads as zero. Both selects
  // come in one-hot, so each bit is an AND-OR.
  logic [7:0]             column_onehot;
  logic [3:0]             chunk_onehot;
  logic [24*SEGMENTS-1:0] column_bits;

  assign column_onehot = emit_column;
  assign chunk_onehot  = emit_chunk;

  always_comb begin
    column_bits = '0;
    for (int u = 0; u < 8; u++)
      column_bits = column_bits | (~held[24 * SEGMENTS * u +: 24 * SEGMENTS] & {24 * SEGMENTS{column_onehot[u]}});
  end

  assign emit_data = (column_bits[0 +: 120] & {120{chunk_onehot[0]}})
                   | (column_bits[120 +: 120] & {120{chunk_onehot[1]}})
                   | (column_bits[240 +: 120] & {120{chunk_onehot[2]}})
                   | (120'(column_bits[360 +: 24]) & {120{chunk_onehot[3]}});

endmodule
