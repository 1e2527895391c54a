// ============================================================================
// rm_fill_packer.sv -- dense circular-buffer writer for one fill
// ============================================================================

module rm_fill_packer (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic         start,
  input  logic         word_mode,
  output logic         active,
  output logic         last_taken,
  output logic         done,

  input  logic         col_valid,
  output logic         col_ready,
  input  logic [383:0] col_data,
  input  logic [8:0]   col_bits,
  input  logic         col_last,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [7:0]   word_addr,
  input  logic [127:0] word_data,
  input  logic         word_last,

  output logic         wr_valid,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  // Control
  logic         words;
  logic         taking;
  logic [1:0]   slice_index;
  logic         slice_last;
  logic         take_slice;
  logic         take_word;
  logic         stage_valid;
  logic         stage_last;
  logic         flush;

  // Datapath
  logic [7:0]   slice_bits;
  logic [7:0]   tail_bits;
  logic [127:0] slice_data;
  logic [127:0] stage_data;
  logic [7:0]   stage_bits;
  logic [127:0] partial;
  logic [6:0]   partial_bits;
  logic [7:0]   word_pointer;
  logic [127:0] rotate_stage [8];
  logic [127:0] rotated;
  logic [127:0] kept;
  logic [127:0] merged;
  logic [8:0]   pack_total;

  // ==========================================================================
  // Control, on the free-running clock
  // ==========================================================================

  // A column is taken as up to three 128-bit slices, one a cycle
  assign taking           = active & ~last_taken;
  assign slice_last       = (slice_index == 2'd2) ||
                            (slice_index == 2'd1 && col_bits <= 9'd256) ||
                            (slice_index == 2'd0 && col_bits <= 9'd128);
  assign take_slice       = taking & ~words & col_valid;
  assign take_word        = taking & words & word_valid;
  assign col_ready        = taking & ~words & slice_last;
  assign word_ready       = taking & words;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      words       <= 1'b0;
      last_taken  <= 1'b0;
      done        <= 1'b0;
      slice_index <= '0;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      flush       <= 1'b0;
      wr_valid    <= 1'b0;
    end else begin
      done     <= 1'b0;
      wr_valid <= 1'b0;

      if (start) begin
        active     <= 1'b1;
        words      <= word_mode;
        last_taken <= 1'b0;
      end

      // Column slices
      stage_valid <= take_slice;
      stage_last  <= take_slice & slice_last & col_last;
      if (take_slice)
        slice_index <= slice_last ? 2'd0 : slice_index + 2'd1;
      if (take_slice && slice_last && col_last)
        last_taken <= 1'b1;

      // Turbo words
      if (take_word) begin
        wr_valid <= 1'b1;
        if (word_last) begin
          last_taken <= 1'b1;
          flush      <= 1'b1;
        end
      end

      // Packed words
      if (stage_valid && pack_total[8:7] != 2'b00)
        wr_valid <= 1'b1;
      if (stage_valid && stage_last)
        flush <= 1'b1;

      // Final partial word
      if (flush) begin
        if (partial_bits != '0)
          wr_valid <= 1'b1;
        flush  <= 1'b0;
        done   <= 1'b1;
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Datapath, on the gated clock
  // ==========================================================================

  // Slice select
  assign tail_bits  = (col_bits[6:0] == '0) ? 8'd128 : {1'b0, col_bits[6:0]};
  assign slice_bits = slice_last ? tail_bits : 8'd128;
  assign slice_data = col_data[128 * slice_index +: 128];

  // Append at the partial count. The slice is rotated, so the bits that run
  // past the word are already the start of the next partial word. Bits above
  // the count are never cleared. They reach no full word, and in the last
  // word of a fill they lie above the last bit that is read.
  assign rotate_stage[0] = stage_data;

  for (genvar step = 0; step < 7; step++) begin : gen_rotate
    localparam int STEP = 1 << step;

    assign rotate_stage[step + 1] = partial_bits[step] ? {rotate_stage[step][127-STEP:0], rotate_stage[step][127 -: STEP]}
                                                       : rotate_stage[step];
  end

  assign rotated    = rotate_stage[7];
  assign kept       = ~({128{1'b1}} << partial_bits);
  assign merged     = (partial & kept) | (rotated & ~kept);
  assign pack_total = {2'b00, partial_bits} + {1'b0, stage_bits};

  // The stage loads every cycle and is read only when its valid flag is
  // set. An enable there would put the slice handshake on 136 flops at the
  // end of the column data path from the LDPC engine.
  always_ff @(posedge gated_clk) begin
    stage_data <= slice_data;
    stage_bits <= slice_bits;
  end

  // The packer leaves every fill with an empty partial word, so a new fill
  // needs no clear while the gate is still closed
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_bits <= '0;
      word_pointer <= '0;
    end else begin
      if (take_word) begin
        wr_addr <= word_addr;
        wr_data <= word_data;
      end

      if (stage_valid) begin
        if (pack_total[8:7] != 2'b00) begin
          wr_addr      <= word_pointer;
          wr_data      <= merged;
          partial      <= rotated;
          partial_bits <= 7'(pack_total - 9'd128);
          word_pointer <= word_pointer + 8'd1;
        end else begin
          partial      <= merged;
          partial_bits <= pack_total[6:0];
        end
      end

      if (flush) begin
        wr_addr      <= word_pointer;
        wr_data      <= partial;
        partial_bits <= '0;
        word_pointer <= '0;
      end
    end
  end

endmodule
