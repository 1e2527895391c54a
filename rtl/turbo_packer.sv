// ============================================================================
// turbo_packer.sv -- packs valid circular-buffer bits into 128-bit words
// ============================================================================

// Bits arrive in circular-buffer order from w = 0. Layout position 0 is the
// first valid bit at or after k0, so the stream starts at position
// nv - rank0 and wraps at nv. The word holding the start position is written
// in two pieces, the first is held until the second arrives.

module turbo_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [14:0]  nv,
  input  logic [14:0]  rank0,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [23:0]  in_bits,
  input  logic [4:0]   in_count,
  input  logic         finish,
  output logic         finished,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         word_last
);

  // ==========================================================================
  // Layout geometry
  // ==========================================================================

  logic [7:0]  last_word;
  logic [7:0]  last_length;
  logic [7:0]  total_words;

  assign last_word   = 8'((nv - 15'd1) >> 7);
  assign last_length = 8'(nv - {last_word, 7'b0});
  assign total_words = last_word + 8'd1;

  // ==========================================================================
  // Placement
  // ==========================================================================

  logic [14:0]  position;
  logic [127:0] word;
  logic [7:0]   covered;
  logic [23:0]  pending_bits;
  logic [4:0]   pending_count;
  logic         flushing;
  logic         flushed;
  logic         finish_seen;

  logic [7:0]   word_index;
  logic [6:0]   offset;
  logic [7:0]   room;
  logic [14:0]  to_wrap;
  logic [4:0]   take;
  logic [127:0] placed;
  logic         word_end;
  logic         wrap;
  logic [7:0]   size;

  logic         seam_valid;
  logic [127:0] seam_data;

  logic [1:0]   queue_count;
  logic         push;
  logic [7:0]   push_addr;
  logic [127:0] push_data;
  logic [7:0]   written;

  assign word_index = position[14:7];
  assign offset     = position[6:0];
  assign to_wrap    = nv - position;
  assign room       = (to_wrap < 15'(8'd128 - 8'(offset))) ? 8'(to_wrap) : 8'd128 - 8'(offset);
  assign take       = (8'(pending_count) < room) ? pending_count : 5'(room);
  assign placed     = word | ((128'(pending_bits) & ((128'(1) << take) - 128'(1))) << offset);
  assign word_end   = (pending_count != 5'd0) && (8'(take) == room);
  assign wrap       = word_end && (15'(take) == to_wrap);
  assign size       = (word_index == last_word) ? last_length : 8'd128;

  // Load the next input once the pending bits are placed
  assign in_ready = (pending_count == 5'd0 || 5'(take) == pending_count) && !flushing
                    && !finish_seen && queue_count < 2'd2;

  // ==========================================================================
  // Word flush
  // ==========================================================================

  logic         flush_now;
  logic [127:0] flush_data;
  logic [7:0]   flush_covered;

  assign flush_now     = (word_end || (flushing && covered != 8'd0)) && queue_count < 2'd2;
  assign flush_data    = word_end ? placed : word;
  assign flush_covered = word_end ? covered + 8'(take) : covered;

  always_comb begin
    push      = 1'b0;
    push_addr = word_index;
    push_data = flush_data;
    if (flush_now) begin
      if (flush_covered == size) begin
        push = 1'b1;
      end else if (seam_valid) begin
        push      = 1'b1;
        push_data = flush_data | seam_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position      <= (rank0 == 15'd0) ? 15'd0 : nv - rank0;
      word          <= 128'd0;
      covered       <= 8'd0;
      pending_bits  <= 24'd0;
      pending_count <= 5'd0;
      seam_valid    <= 1'b0;
      finish_seen   <= 1'b0;
      flushing      <= 1'b0;
      flushed       <= 1'b0;
    end else begin

      // Placement or hold for a full queue
      if (!word_end || flush_now) begin
        if (word_end) begin
          word     <= 128'd0;
          covered  <= 8'd0;
          position <= wrap ? 15'd0 : position + 15'(take);
        end else begin
          word     <= placed;
          covered  <= covered + 8'(take);
          position <= position + 15'(take);
        end
        if (in_valid && in_ready) begin
          pending_bits  <= in_bits;
          pending_count <= in_count;
        end else begin
          pending_bits  <= pending_bits >> take;
          pending_count <= pending_count - take;
        end
      end

      // Seam capture
      if (flush_now && flush_covered != size && !seam_valid) begin
        seam_valid <= 1'b1;
        seam_data  <= flush_data;
      end

      // End of stream
      if (in_valid && in_ready && finish)
        finish_seen <= 1'b1;
      if (finish_seen && pending_count == 5'd0 && !flushing)
        flushing <= 1'b1;
      if (flushing && (covered == 8'd0 || flush_now)) begin
        flushing <= 1'b0;
        flushed  <= 1'b1;
        if (flush_now) begin
          word    <= 128'd0;
          covered <= 8'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [7:0]   queue_addr [2];
  logic [127:0] queue_data [2];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_count <= 2'd0;
      written     <= 8'd0;
    end else begin
      case ({push, word_valid && word_ready})
        2'b10: queue_count <= queue_count + 2'd1;
        2'b01: queue_count <= queue_count - 2'd1;
        default: queue_count <= queue_count;
      endcase
      if (word_valid && word_ready)
        written <= written + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && word_valid && word_ready)) begin
        queue_addr[0] <= push_addr;
        queue_data[0] <= push_data;
      end else begin
        queue_addr[1] <= push_addr;
        queue_data[1] <= push_data;
      end
    end
  end

  assign word_valid = (queue_count != 2'd0);
  assign word_addr  = queue_addr[0];
  assign word_data  = queue_data[0];
  assign word_last  = word_valid && (written == total_words - 8'd1);
  assign finished   = flushed && queue_count == 2'd0;

endmodule
