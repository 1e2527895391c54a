// ============================================================================
// fe_stream.sv -- payload port, transport-block CRC and bit window
// ============================================================================

module fe_stream (
  input  logic        clk,
  input  logic        rst,

  input  logic        pld_tvalid,
  input  logic [63:0] pld_tdata,
  input  logic        pld_tlast,
  output logic        pld_tready,

  input  logic        tb_start,
  input  logic        tb_drain,
  input  logic [15:0] tb_beats,
  input  logic [5:0]  tb_tail_bits,
  input  logic        tb_crc,
  input  logic        tb_crc16,
  input  logic        tb_abandon,

  output logic        verdict_good,
  output logic        length_error,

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

  // Four entries, because ready is registered and two beats can still
  // arrive after the FIFO has been seen with two entries in use.
  localparam int DEPTH = 4;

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

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= {link_last, link_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ready_reg     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count     <= count_next;
      ready_reg <= (count_next <= 3'(DEPTH - 2));
    end
  end

  // ==========================================================================
  // Transport-block CRC
  // ==========================================================================

  // The payload is fed with (-A mod 64) leading zeros, which leave a CRC
  // with zero start value unchanged, so the last word is always full.
  logic        crc_feed;
  logic        crc_first;
  logic        crc_last;
  logic [63:0] crc_word;
  logic [63:0] previous_beat;
  logic [6:0]  align_shift;
  logic        crc24_done;
  logic [23:0] crc24_parity;
  logic        crc16_done;
  logic [15:0] crc16_parity;

  assign align_shift = (tb_tail_bits == '0) ? 7'd64 : 7'(tb_tail_bits);
  assign crc_word    = 64'({head_data, previous_beat} >> align_shift);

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
    .done       (crc16_done),
    .parity     (crc16_parity)
  );

  // ==========================================================================
  // Beat sequencing
  // ==========================================================================

  typedef enum logic [2:0] {
    M_IDLE,
    M_RUN,
    M_CRC,
    M_TAIL0,
    M_TAIL1,
    M_DRAIN
  } merge_state_t;

  merge_state_t state;
  logic [15:0]  beat_index;
  logic         last_expected;
  logic         window_space;
  logic         word_push;
  logic [63:0]  word;
  logic [63:0]  last_beat;
  logic         tail_extra;
  logic         error_flush;

  // Last beat with the CRC appended after bit A-1. The CRC register holds
  // its value until the next transport block starts.
  logic [6:0]   tail_length;
  logic [23:0]  tb_parity;
  logic [4:0]   parity_length;
  logic [63:0]  tail_mask;
  logic [127:0] tail_merge;

  assign tail_length   = align_shift;
  assign tb_parity     = tb_crc16 ? {8'd0, crc16_parity} : crc24_parity;
  assign parity_length = tb_crc16 ? 5'd16 : 5'd24;
  assign tail_mask     = (tail_length == 7'd64) ? '1 : ((64'd1 << tail_length) - 64'd1);
  assign tail_merge    = {64'd0, last_beat & tail_mask} | (128'(tb_parity) << tail_length);

  assign last_expected = (beat_index == tb_beats - 16'd1);

  always_comb begin
    pop          = 1'b0;
    word_push    = 1'b0;
    word         = head_data;
    crc_feed     = 1'b0;
    crc_first    = (beat_index == '0);
    crc_last     = last_expected;
    error_flush  = 1'b0;
    case (state)
      M_RUN: begin
        if (head_valid && window_space) begin
          pop = 1'b1;
          if (last_expected != head_last) begin
            error_flush = 1'b1;
          end else begin
            crc_feed  = 1'b1;
            word_push = !(last_expected && tb_crc);
          end
        end
      end
      M_TAIL0: begin
        word      = tail_merge[63:0];
        word_push = window_space;
      end
      M_TAIL1: begin
        word      = tail_merge[127:64];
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
    end else begin
      verdict_good <= 1'b0;
      length_error <= 1'b0;
      case (state)
        M_IDLE: begin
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
            if (last_expected != head_last) begin
              length_error <= 1'b1;
              if (head_last)
                state <= M_IDLE;
              else
                state <= M_DRAIN;
            end else if (last_expected) begin
              verdict_good <= 1'b1;
              if (tb_crc)
                state <= M_CRC;
              else
                state <= M_IDLE;
            end
          end
        end
        M_CRC: begin
          if (tb_abandon)
            state <= M_IDLE;
          else if (tb_crc16 ? crc16_done : crc24_done)
            state <= M_TAIL0;
        end
        M_TAIL0: begin
          if (tb_abandon)
            state <= M_IDLE;
          else if (window_space) begin
            if (tail_extra)
              state <= M_TAIL1;
            else
              state <= M_IDLE;
          end
        end
        M_TAIL1: begin
          if (tb_abandon || window_space)
            state <= M_IDLE;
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
      previous_beat <= head_data;
    end
    if (state == M_RUN && crc_feed && last_expected)
      last_beat <= head_data;
    if (state == M_CRC)
      tail_extra <= (tail_length + 7'(parity_length)) > 7'd64;
  end

  // ==========================================================================
  // Bit window
  // ==========================================================================

  // Three words, read from a bit offset into the first one. A new word
  // is placed behind the last valid one after this cycle's take.
  logic [63:0] window [3];
  logic [1:0]  window_count;
  logic [5:0]  offset;
  logic [6:0]  offset_sum;
  logic        word_done;
  logic [1:0]  load_index;

  assign window_space = (window_count != 2'd3);
  assign window_bits  = (window_count == '0) ? 8'd0 : {window_count, 6'd0} - 8'(offset);
  assign window_data  = 64'({window[1], window[0]} >> offset);
  assign offset_sum   = 7'(offset) + take_bits;
  assign word_done    = offset_sum[6];
  assign load_index   = window_count - 2'(word_done);

  always_ff @(posedge clk) begin
    if (rst || flush || error_flush || tb_abandon) begin
      window_count <= '0;
      offset       <= '0;
    end else begin
      offset       <= offset_sum[5:0];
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

  assign idle = (state == M_IDLE);
  assign busy = head_valid | !idle;

endmodule
