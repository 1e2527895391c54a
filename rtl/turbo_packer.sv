// ============================================================================
// turbo_packer.sv -- packs emitted column bits into 128-bit words
// ============================================================================

// Segments of the circular-buffer layout each start on a word boundary. A
// segment may begin inside a column, and the bits before its start are
// dropped as they arrive. A bit marked as a hole (a tail bit of the second
// encoder, known only after the pass) keeps its word back until it is
// patched. The merge of the turbo engine borrows the rotator, and no chunk
// is taken while it does.

module turbo_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         segment_start,
  input  logic [7:0]   segment_base,
  input  logic [8:0]   segment_drop,
  output logic         segment_ready,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic [6:0]   in_count,
  input  logic         in_last,
  input  logic         in_hole,
  input  logic         in_hole_index,

  input  logic         patch_valid,
  input  logic [1:0]   patch_bits,
  output logic         holding,

  input  logic         borrow,
  input  logic [127:0] borrow_data,
  input  logic [6:0]   borrow_turn,
  output logic [127:0] borrow_result,

  input  logic [7:0]   total_words,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         word_last,
  output logic         idle
);

  // ==========================================================================
  // Placement
  // ==========================================================================

  logic [127:0] partial;
  logic [6:0]   fill;
  logic [7:0]   address;
  logic [8:0]   drop;
  logic         flushing;

  logic         out_valid;
  logic         out_free;
  logic [7:0]   pushed;

  // The chunk is rotated by the fill less the bits still to drop, so the
  // bits past the word are already the start of the next partial word and
  // the dropped bits land under the kept part or above the new end
  logic         skip;
  logic [6:0]   turn;
  logic [127:0] rotate_stage [8];
  logic [127:0] rotated;
  logic [127:0] kept;
  logic [127:0] merged;
  logic [7:0]   added;
  logic [8:0]   total;
  logic         completes;
  logic         take;

  assign skip  = (drop >= 9'(in_count));
  assign added = skip ? 8'd0 : 8'(in_count) - 8'(drop);
  assign turn  = borrow ? borrow_turn : fill - 7'(drop);
  assign total = 9'(fill) + 9'(added);

  assign rotate_stage[0] = borrow ? borrow_data : {8'd0, in_data};

  for (genvar step = 0; step < 7; step++) begin : g_rotate
    localparam int STEP = 1 << step;

    assign rotate_stage[step + 1] = turn[step]
                                    ? {rotate_stage[step][127-STEP:0], rotate_stage[step][127 -: STEP]}
                                    : rotate_stage[step];
  end

  assign rotated       = rotate_stage[7];
  assign borrow_result = rotated;
  assign kept          = ~({128{1'b1}} << fill);
  assign merged        = (partial & kept) | (rotated & ~kept);
  assign completes     = !skip && total[8:7] != 2'b00;

  // A chunk that completes a word waits for a free output register, and a
  // segment end with bits left over takes one more cycle for the flush
  assign out_free = !out_valid || word_ready;
  assign take     = in_valid && !flushing && !borrow && (out_free || !completes);
  assign in_ready = !flushing && !borrow && (out_free || (in_valid && !completes));

  // ==========================================================================
  // Holes
  // ==========================================================================

  // A hole is the last bit of its chunk. Its word is either the one this
  // chunk completes or the partial word that it leaves.
  logic [6:0]   hole_bit;
  logic         hole_in_word;
  logic         partial_hole;
  logic [6:0]   partial_hole_bit;
  logic         partial_hole_index;

  assign hole_bit     = 7'(total - 9'd1);
  assign hole_in_word = (total <= 9'd128);

  // Held words, at most one for each hole
  logic         held_valid [2];
  logic [7:0]   held_addr  [2];
  logic [127:0] held_data  [2];
  logic [6:0]   held_bit   [2];
  logic         release_now;
  logic         release_index;
  logic [127:0] release_data;

  // ==========================================================================
  // Words
  // ==========================================================================

  logic         emit_word;
  logic [127:0] emit_data;
  logic         emit_hole;
  logic [6:0]   emit_hole_bit;
  logic         emit_hole_index;
  logic         flush_word;

  // A word leaves when a chunk completes it or at a segment's flush. A word
  // holding a hole goes to its held slot instead of the output.
  assign flush_word = flushing && out_free;

  always_comb begin
    emit_word       = 1'b0;
    emit_data       = merged;
    emit_hole       = 1'b0;
    emit_hole_bit   = hole_bit;
    emit_hole_index = in_hole_index;
    if (flush_word) begin
      emit_word       = (fill != 7'd0);
      emit_data       = partial;
      emit_hole       = partial_hole;
      emit_hole_bit   = partial_hole_bit;
      emit_hole_index = partial_hole_index;
    end else if (take && completes) begin
      emit_word = 1'b1;
      if (partial_hole) begin
        emit_hole       = 1'b1;
        emit_hole_bit   = partial_hole_bit;
        emit_hole_index = partial_hole_index;
      end else if (in_hole && hole_in_word) begin
        emit_hole = 1'b1;
      end
    end
  end

  assign release_index = held_valid[0] ? 1'b0 : 1'b1;
  assign release_now   = patch_valid && (held_valid[0] || held_valid[1]) && out_free
                         && !(emit_word && !emit_hole);

  always_comb begin
    release_data = held_data[release_index];
    release_data[held_bit[release_index]] = patch_bits[release_index];
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fill          <= 7'd0;
      drop          <= 9'd0;
      flushing      <= 1'b0;
      partial_hole  <= 1'b0;
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      out_valid     <= 1'b0;
      pushed        <= 8'd0;
    end else begin
      if (segment_start) begin
        address <= segment_base;
        drop    <= segment_drop;
        fill    <= 7'd0;
      end

      if (take) begin
        drop <= skip ? drop - 9'(in_count) : 9'd0;
        fill <= 7'(total);
        if (completes)
          address <= address + 8'd1;
        if (in_hole && !skip && (!completes || !hole_in_word)) begin
          partial_hole       <= 1'b1;
          partial_hole_bit   <= hole_bit;
          partial_hole_index <= in_hole_index;
        end else if (completes) begin
          partial_hole <= 1'b0;
        end
        if (in_last)
          flushing <= 1'b1;
      end

      if (flush_word) begin
        flushing     <= 1'b0;
        fill         <= 7'd0;
        partial_hole <= 1'b0;
      end

      if (emit_word && emit_hole)
        held_valid[emit_hole_index] <= 1'b1;
      if (release_now)
        held_valid[release_index] <= 1'b0;

      if ((emit_word && !emit_hole) || release_now) begin
        out_valid <= 1'b1;
        pushed    <= pushed + 8'd1;
      end else if (word_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Partial word, held words and the output register behind clock gates
  logic partial_clk;
  logic out_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (rst | take),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= completes ? rotated : merged;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    logic         held_clk;
    logic [7:0]   slot_addr;
    logic [127:0] slot_data;
    logic [6:0]   slot_bit;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (rst | (emit_word && emit_hole && emit_hole_index == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      slot_addr <= address;
      slot_data <= emit_data;
      slot_bit  <= emit_hole_bit;
    end

    assign held_addr[slot] = slot_addr;
    assign held_data[slot] = slot_data;
    assign held_bit[slot]  = slot_bit;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | (emit_word && !emit_hole) | release_now),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (release_now) begin
      word_addr <= held_addr[release_index];
      word_data <= release_data;
    end else begin
      word_addr <= address;
      word_data <= emit_data;
    end
    word_last <= (pushed + 8'd1 == total_words);
  end

  assign word_valid    = out_valid;
  assign holding       = held_valid[0] || held_valid[1];
  assign segment_ready = !flushing;
  assign idle          = !out_valid && !flushing && !holding && fill == 7'd0;

endmodule
