// ============================================================================
// fe_packer.sv -- packs bit chunks into code-block buffer rows
// ============================================================================

module fe_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cancel,
  input  logic         block_start,
  input  logic [8:0]   row_width,
  input  logic [5:0]   first_fill,
  input  logic [4:0]   rows,
  input  logic [2:0]   slot,

  input  logic         chunk_valid,
  input  logic [63:0]  chunk,
  input  logic [6:0]   chunk_bits,
  output logic         chunk_accept,

  input  logic         flush,
  output logic         block_done,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [7:0]   wr_row,
  output logic [383:0] wr_data
);

  logic [8:0]   width;
  logic [4:0]   rows_total;
  logic [2:0]   slot_index;
  logic [8:0]   fill;
  logic [8:0]   room;
  logic [4:0]   row_count;
  logic         flushing;

  // A finished row moves to held, which feeds fe_wr_data until the buffer
  // takes it, and the next row fills meanwhile. The engines have priority
  // on the buffer port and may hold a row back for many cycles.
  logic [383:0] row;
  logic [383:0] held_inverted;
  logic [63:0]  carry;
  logic         row_full;

  // ==========================================================================
  // Placement
  // ==========================================================================

  // A chunk never spans more than two rows. Chunks are at most 64 bits, and
  // for rows narrower than 64 bits the sender stops each chunk at the row
  // end. The sender also clears the chunk bits above chunk_bits, so the bits
  // beyond the row end are exactly those that chunk >> room returns. room is
  // width - fill, kept in its own register.
  logic         completes;
  logic [63:0]  room_mask;
  logic [127:0] shifted;
  logic [2:0]   lane;
  logic [383:0] placed;
  logic [63:0]  overflow;

  assign completes = (9'(chunk_bits) >= room);
  assign room_mask = (room >= 9'd64) ? '1 : ((64'd1 << room[5:0]) - 64'd1);
  assign shifted   = {64'd0, chunk & room_mask} << fill[5:0];
  assign lane      = fill[8:6];
  assign overflow  = (room >= 9'd64) ? 64'd0 : (chunk >> room[5:0]);

  always_comb begin
    for (int l = 0; l < 6; l++) begin
      placed[64*l +: 64] = (lane == 3'(l)) ? shifted[63:0] : 64'd0;
      if (l > 0 && lane == 3'(l - 1))
        placed[64*l +: 64] = placed[64*l +: 64] | shifted[127:64];
    end
  end

  // ==========================================================================
  // Row emission
  // ==========================================================================

  // A finished row is copied to held in the next cycle, once the previous
  // row has been written. The bits beyond its end wait in carry and start
  // the next row in the same copy cycle, together with a new chunk.
  logic chunk_take;
  logic move;
  logic emit_chunk;
  logic emit_flush;
  logic emit;
  logic written;

  assign chunk_take   = chunk_valid & ~flushing & (~row_full | move);
  assign chunk_accept = chunk_take;
  assign emit_chunk   = chunk_take & completes;
  assign emit_flush   = flushing & ~row_full & ((fill != '0) | (row_count != rows_total));
  assign emit         = emit_chunk | emit_flush;
  assign move         = row_full & ~wr_valid;
  assign written      = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (rst || cancel)
      row <= '0;
    else if (move)
      row <= {320'd0, carry} | (chunk_take ? placed : 384'd0);
    else if (chunk_take)
      row <= row | placed;
    if (emit)
      carry <= emit_chunk ? overflow : 64'd0;
  end

  // Held is loaded through a clock gate and keeps the complement of the
  // row. The kit's flops have only an inverted output, so a true copy
  // would cost an inverter for every bit.
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rst | move),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_inverted <= ~row;
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      width      <= row_width;
      rows_total <= rows;
      slot_index <= slot;
    end
    if (move)
      wr_row <= {slot_index, row_count - 5'd1};
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      fill       <= '0;
      room       <= '0;
      row_count  <= '0;
      flushing   <= 1'b0;
      block_done <= 1'b0;
      wr_valid   <= 1'b0;
      row_full   <= 1'b0;
    end else begin
      if (written)
        wr_valid <= 1'b0;
      if (move) begin
        row_full <= 1'b0;
        wr_valid <= 1'b1;
      end

      if (block_start) begin
        fill       <= 9'(first_fill);
        room       <= row_width - 9'(first_fill);
        row_count  <= '0;
        flushing   <= 1'b0;
        block_done <= 1'b0;
      end else if (emit) begin
        fill      <= emit_chunk ? 9'(chunk_bits) - room : 9'd0;
        room      <= emit_chunk ? width + room - 9'(chunk_bits) : width;
        row_count <= row_count + 5'd1;
        row_full  <= 1'b1;
      end else if (chunk_take) begin
        fill <= fill + 9'(chunk_bits);
        room <= room - 9'(chunk_bits);
      end else if (flushing && !wr_valid && !row_full && row_count == rows_total) begin
        flushing   <= 1'b0;
        block_done <= 1'b1;
      end

      if (flush)
        flushing <= 1'b1;
    end
  end

  assign wr_data = ~held_inverted;

endmodule
