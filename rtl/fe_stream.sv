// ============================================================================
// fe_stream.sv -- payload port, transport-block CRC and bit window
// ============================================================================

module fe_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pld_tvalid,
  input  logic [63:0] pld_tdata,
  input  logic        pld_tlast,
  output logic        pld_tready,

  input  logic        tb_start,
  input  logic        tb_drain,
  input  logic [15:0] tb_last_beat,
  input  logic [5:0]  tb_tail_bits,
  input  logic        tb_crc,
  input  logic        tb_crc16,
  input  logic        tb_tolerant,
  input  logic        tb_abandon,

  output logic        verdict_good,
  output logic        length_error,
  output logic        pad_taken,

  output logic [7:0]  window_bits,
  output logic [63:0] window_data,
  input  logic [6:0]  take_bits,
  input  logic        flush,

  output logic        idle,
  output logic        busy
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // As on the descriptor link, the pin flops load every cycle and a beat
  // counts only if pld_tready was high while it was on the bus.
  logic        link_valid;
  logic [63:0] link_data;
  logic        link_last;
  logic        ready_seen;
  logic        ready_reg;

  always_ff @(posedge clk) begin
    link_valid <= pld_tvalid;
    link_data  <= pld_tdata;
    link_last  <= pld_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= ready_reg;
  end

  assign pld_tready = ready_reg;

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  // Ready is registered, so two beats can still arrive after the FIFO has
  // been seen with one entry in use. Three entries keep the full rate,
  // since a beat is taken in the cycle after it lands.
  localparam int DEPTH = 3;

  logic [64:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  assign push       = link_valid & ready_seen;
  assign count_next = count + 3'(push) - 3'(pop);
  assign head_valid = (count != '0);
  assign head_data  = entries[read_pointer][63:0];
  assign head_last  = entries[read_pointer][64];

  // Each entry has its own clock gate in place of a load enable, and keeps
  // the complement of the port flops, which gives a true copy without an
  // inverter on the kit's inverted-output flops
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_inverted;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_inverted <= ~{link_last, link_data};
    end

    assign entries[index] = ~entry_inverted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready_reg     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      count     <= count_next;
      ready_reg <= (count_next <= 3'(DEPTH - 2));
    end
  end

  // ==========================================================================
  // Aligned words
  // ==========================================================================

  // The payload is taken with (-A mod 64) leading zeros, so the last word
  // of a transport block is full. Zeros in front leave a CRC with zero
  // start value unchanged, and the same words fill the bit window, whose
  // read offset starts behind the zeros. The CRC parity then follows as a
  // word of its own.
  logic        crc_feed;
  logic        crc_first;
  logic        crc_last;
  logic        beat_zero;
  logic [63:0] beat_data;
  logic [63:0] crc_word;
  logic [63:0] previous_beat;
  logic [5:0]  lead_bits;
  logic        crc24_done;
  logic [23:0] crc24_parity;
  logic        crc16_done;
  logic [15:0] crc16_parity;

  assign lead_bits   = 6'd0 - tb_tail_bits;
  assign beat_data   = beat_zero ? 64'd0 : head_data;
  assign crc_word    = 64'(({beat_data, previous_beat} << lead_bits) >> 64);

  // Aligned word register ahead of the XOR trees
  logic        aligned_valid;
  logic        aligned_first;
  logic        aligned_last;
  logic [63:0] aligned_word;

  always_ff @(posedge clk) begin
    if (rst)
      aligned_valid <= 1'b0;
    else
      aligned_valid <= crc_feed;
    aligned_first <= crc_first;
    aligned_last  <= crc_last;
    aligned_word  <= crc_word;
  end

  fe_crc #(
    .WIDTH      (24),
    .POLYNOMIAL (24'h864CFB)
  ) u_crc24a (
    .clk        (clk),
    .rst        (rst),
    .data_valid (aligned_valid),
    .data_first (aligned_first),
    .data_last  (aligned_last),
    .data       (aligned_word),
    .unwind     (6'd0),
    .done       (crc24_done),
    .parity     (crc24_parity)
  );

  fe_crc #(
    .WIDTH      (16),
    .POLYNOMIAL (16'h1021)
  ) u_crc16 (
    .clk        (clk),
    .rst        (rst),
    .data_valid (aligned_valid),
    .data_first (aligned_first),
    .data_last  (aligned_last),
    .data       (aligned_word),
    .unwind     (6'd0),
    .done       (crc16_done),
    .parity     (crc16_parity)
  );

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  // A transport block of more than eight code blocks is tolerant: after a
  // length error it is completed rather than dropped, since some of its
  // jobs may already be out. An early tlast is followed by zero beats up to
  // the expected length, and a missing tlast ends the block at its expected
  // length and drains the extra beats afterwards.
  typedef enum logic [2:0] {
    M_IDLE,
    M_RUN,
    M_PAD,
    M_CRC,
    M_TAIL,
    M_DRAIN
  } merge_state_t;

  merge_state_t state;
  logic [15:0]  beat_index;
  logic         last_expected;
  logic         window_space;
  logic         word_push;
  logic [63:0]  word;
  logic         error_flush;
  logic         mismatch;
  logic         drain_after;
  logic         padding;

  assign last_expected = (beat_index == tb_last_beat);
  assign mismatch      = (last_expected != head_last);

  always_comb begin
    pop         = 1'b0;
    beat_zero   = 1'b0;
    word_push   = 1'b0;
    word        = crc_word;
    crc_feed    = 1'b0;
    crc_first   = (beat_index == '0);
    crc_last    = last_expected;
    error_flush = 1'b0;
    case (state)
      M_RUN: begin
        if (head_valid && window_space) begin
          pop = 1'b1;
          if (mismatch && !tb_tolerant) begin
            error_flush = 1'b1;
          end else begin
            crc_feed  = 1'b1;
            word_push = 1'b1;
          end
        end
      end
      M_PAD: begin
        beat_zero = 1'b1;
        crc_feed  = window_space;
        word_push = window_space;
      end
      M_TAIL: begin
        word      = tb_crc16 ? {48'd0, crc16_parity} : {40'd0, crc24_parity};
        word_push = window_space;
      end
      M_DRAIN: begin
        pop = head_valid;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= M_IDLE;
      verdict_good <= 1'b0;
      length_error <= 1'b0;
      drain_after  <= 1'b0;
    end else begin
      verdict_good <= 1'b0;
      length_error <= 1'b0;
      case (state)
        M_IDLE: begin
          drain_after <= 1'b0;
          if (tb_start) begin
            if (tb_drain)
              state <= M_DRAIN;
            else
              state <= M_RUN;
          end
        end
        M_RUN: begin
          if (tb_abandon) begin
            if (pop && head_last)
              state <= M_IDLE;
            else
              state <= M_DRAIN;
          end else if (pop) begin
            if (mismatch) begin
              length_error <= 1'b1;
              if (!tb_tolerant) begin
                if (head_last)
                  state <= M_IDLE;
                else
                  state <= M_DRAIN;
              end else if (head_last)
                state <= M_PAD;
              else begin
                verdict_good <= 1'b1;
                drain_after  <= 1'b1;
                state        <= M_CRC;
              end
            end else if (last_expected) begin
              verdict_good <= 1'b1;
              if (tb_crc)
                state <= M_CRC;
              else
                state <= M_IDLE;
            end
          end
        end
        M_PAD: begin
          if (tb_abandon)
            state <= M_IDLE;
          else if (window_space && last_expected) begin
            verdict_good <= 1'b1;
            state        <= M_CRC;
          end
        end
        M_CRC: begin
          if (tb_abandon) begin
            if (drain_after)
              state <= M_DRAIN;
            else
              state <= M_IDLE;
          end else if (tb_crc16 ? crc16_done : crc24_done)
            state <= M_TAIL;
        end
        M_TAIL: begin
          if (tb_abandon || window_space) begin
            if (drain_after)
              state <= M_DRAIN;
            else
              state <= M_IDLE;
          end
        end
        M_DRAIN: begin
          if (pop && head_last)
            state <= M_IDLE;
        end
        default: state <= M_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tb_start) begin
      beat_index    <= '0;
      previous_beat <= '0;
    end else if (crc_feed) begin
      beat_index    <= beat_index + 16'd1;
      previous_beat <= beat_data;
    end
  end

  // ==========================================================================
  // Bit window
  // ==========================================================================

  // Three words, read from a bit offset into the first one. A new word
  // is placed behind the last valid one after this cycle's take. The first
  // word of a transport block starts with the leading zeros, which the
  // offset skips.
  logic [63:0] window [3];
  logic [1:0]  window_count;
  logic [5:0]  offset;
  logic [6:0]  offset_sum;
  logic        word_done;
  logic [1:0]  load_index;
  logic        first_word;

  assign window_space = (window_count != 2'd3);
  assign window_bits  = (window_count == '0) ? 8'd0 : {window_count, 6'd0} - 8'(offset);
  assign window_data  = 64'({window[1], window[0]} >> offset);
  assign offset_sum   = 7'(offset) + take_bits;
  assign word_done    = offset_sum[6];
  assign load_index   = window_count - 2'(word_done);
  assign first_word   = word_push && crc_feed && (beat_index == '0);

  always_ff @(posedge clk) begin
    if (rst || flush || error_flush || tb_abandon) begin
      window_count <= '0;
      offset       <= '0;
    end else begin
      offset       <= first_word ? lead_bits : offset_sum[5:0];
      window_count <= window_count - 2'(word_done) + 2'(word_push);
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      window[0] <= window[1];
      window[1] <= window[2];
    end
    if (word_push)
      window[load_index] <= word;
  end

  // ==========================================================================
  // Padding distance
  // ==========================================================================

  // After an early tlast, pad_distance counts the payload bits still to be
  // taken before the first zero bit. The front end drops the transport
  // block if that bit is taken before any of its jobs has left, so the
  // outcome depends on the payload length alone.
  logic [8:0] pad_distance;
  logic       pad_touch;

  assign pad_touch = padding && (9'(take_bits) > pad_distance);

  always_ff @(posedge clk) begin
    if (rst || tb_start || tb_abandon) begin
      padding   <= 1'b0;
      pad_taken <= 1'b0;
    end else begin
      pad_taken <= pad_touch;
      if (pad_touch)
        padding <= 1'b0;
      if (state == M_RUN && pop && mismatch && tb_tolerant && head_last)
        padding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == M_RUN && first_word)
      pad_distance <= 9'd64;
    else if (state == M_RUN)
      pad_distance <= 9'(window_bits) - 9'(take_bits) + 9'd64 + 9'(lead_bits);
    else
      pad_distance <= pad_distance - 9'(take_bits);
  end

  assign idle = (state == M_IDLE);
  assign busy = head_valid | !idle;

endmodule
