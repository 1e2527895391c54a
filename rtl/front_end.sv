// ============================================================================
// front_end.sv -- CRC, segmentation and code-block buffer writes
// ============================================================================

module front_end
  import enc_pkg::*;
  import fe_block_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pld_tvalid,
  input  logic [63:0]  pld_tdata,
  input  logic         pld_tlast,
  output logic         pld_tready,

  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [63:0]  dq_word0,
  input  logic [63:0]  dq_word1,

  input  logic         mask_commit_pending,
  output logic         fe_polar_popped,

  output logic         fe_wr_valid,
  input  logic         fe_wr_ready,
  output logic [7:0]   fe_wr_row,
  output logic [383:0] fe_wr_data,

  output logic         job_valid,
  input  logic         job_ready,
  output enc_job_t     job,

  input  logic         ldpc_slot_free,
  input  logic [2:0]   ldpc_slot_index,
  input  logic         turbo_slot_free,
  input  logic [2:0]   turbo_slot_index,
  input  logic         polar_slot_free,
  input  logic [2:0]   polar_slot_index,

  output logic         fe_tb_dropped,
  output logic [2:0]   fe_error,
  output logic         fe_busy
);

  // ==========================================================================
  // Descriptor parameters
  // ==========================================================================

  logic   desc_release;
  logic   polar_pop;
  logic   params_busy;
  logic   tb_valid;
  logic   tb_take;
  logic   tb_final;
  logic   tb_done;
  fe_tb_t tb;

  fe_params u_params (
    .clk          (clk),
    .rst          (rst),
    .dq_valid     (dq_valid),
    .dq_word0     (dq_word0),
    .dq_word1     (dq_word1),
    .desc_release (desc_release),
    .tb_valid     (tb_valid),
    .tb_ready     (tb_take),
    .tb           (tb),
    .tb_final     (tb_final),
    .tb_done      (tb_done),
    .busy         (params_busy)
  );

  // A descriptor leaves the queue once its parameters are complete. A polar
  // one stays until its payload has been checked too, and leaves only while
  // no mask commit is pending. The polar engine counts fe_polar_popped
  // against its mask reads, so the pulse is given only for a DCI that will
  // reach it.
  logic polar_pop_request;
  logic polar_pop_good;

  assign polar_pop       = polar_pop_request & ~mask_commit_pending;
  assign dq_ready        = desc_release | polar_pop;
  assign fe_polar_popped = polar_pop & polar_pop_good;

  // ==========================================================================
  // Payload stream
  // ==========================================================================

  logic        stream_start;
  logic        stream_drain;
  logic        abandon;
  logic        verdict_good;
  logic        length_error;
  logic        pad_taken;
  logic        tolerant;
  logic [7:0]  window_bits;
  logic [63:0] window_data;
  logic [6:0]  take_bits;
  logic        window_flush;
  logic        stream_idle;
  logic        stream_busy;

  fe_stream u_stream (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pld_tvalid   (pld_tvalid),
    .pld_tdata    (pld_tdata),
    .pld_tlast    (pld_tlast),
    .pld_tready   (pld_tready),
    .tb_start     (stream_start),
    .tb_drain     (stream_drain),
    .tb_last_beat (tb.last_beat),
    .tb_tail_bits (tb.tail_bits),
    .tb_crc       (tb.tb_crc),
    .tb_crc16     (tb.tb_crc16),
    .tb_tolerant  (tolerant),
    .tb_abandon   (abandon),
    .verdict_good (verdict_good),
    .length_error (length_error),
    .pad_taken    (pad_taken),
    .window_bits  (window_bits),
    .window_data  (window_data),
    .take_bits    (take_bits),
    .flush        (window_flush),
    .idle         (stream_idle),
    .busy         (stream_busy)
  );

  // ==========================================================================
  // Block builder
  // ==========================================================================

  typedef enum logic [3:0] {
    B_IDLE,
    B_ALLOC,
    B_DATA,
    B_CRC_WAIT,
    B_FLUSH,
    B_WAIT,
    B_TB_END,
    B_DRAIN,
    B_POP_WAIT
  } build_state_t;

  typedef enum logic [1:0] {
    STEP_SIZE,
    STEP_REAL,
    STEP_READY
  } step_phase_t;

  build_state_t state;
  step_phase_t  step_phase;

  // Block counters of the transport block, all counting down
  logic         first_block;
  logic [8:0]   blocks_left;
  logic [8:0]   minus_blocks_left;
  logic         last_block;

  logic [13:0]  data_remaining;
  logic [13:0]  real_remaining;
  logic [6:0]   data_step;
  logic [6:0]   real_step;
  logic         step_last;
  logic         step_first;
  logic         narrow;
  logic [8:0]   narrow_room;
  logic         crc_ready;

  // Chunk register ahead of the packer. A new chunk may enter in the cycle
  // the packer takes the old one, and the packer decides that from its
  // own registers.
  typedef struct packed {
    logic [63:0] data;
    logic [6:0]  bits;
    logic        first;
    logic        last;
    logic        crc;
  } chunk_t;

  chunk_t       chunk_new;
  chunk_t       chunk_head;
  logic         chunk_push;
  logic         chunk_valid;
  logic         chunk_accept;
  logic         chunk_room;

  logic         tb_good;
  logic         tb_popped;
  logic         tb_final_seen;
  logic         tb_dropped;
  logic         tb_reported;

  logic         job_release;
  logic [2:0]   release_slot;
  logic [2:0]   next_slot;
  logic [7:0]   busy_slots;
  logic [8:0]   unreleased;
  logic [8:0]   waiting;

  logic         packer_start;
  logic         packer_flush;
  logic         packer_done;
  logic         cb_crc_done;
  logic [23:0]  cb_parity;

  // Sizes of the block about to start
  logic         start_minus;
  logic [13:0]  start_data;
  logic [13:0]  start_real;
  logic [4:0]   start_rows;
  logic [5:0]   start_fill;
  logic [8:0]   row_width;

  assign last_block  = (blocks_left == 9'd1);
  assign start_minus = (minus_blocks_left != '0);
  assign start_data  = (start_minus ? tb.data_minus : tb.data_plus) - 14'(start_fill);
  assign start_real  = last_block ? tb.data_last : start_data;
  assign start_rows  = start_minus ? tb.rows_minus : tb.rows_plus;
  assign start_fill  = first_block ? tb.filler : 6'd0;
  assign row_width   = (tb.family == FAMILY_LDPC) ? tb.zc : 9'd384;

  // Chunk sizing. Wide rows take whole words and the remainder last, so
  // the code-block CRC sees full words before the last one. The last chunk
  // is sized afresh in two extra cycles. Rows below 64 bits take each chunk
  // up to the row end and size every chunk that way. real_step stops at the
  // payload end of a padded last block and the rest of the chunk is zero.
  logic [63:0] real_mask;
  logic        issue_data;
  logic        issue_crc;
  logic [13:0] data_after;
  logic [13:0] real_after;

  assign real_mask  = real_step[6] ? '1 : ((64'd1 << real_step) - 64'd1);
  assign chunk_room = !chunk_valid || chunk_accept;
  assign issue_data = (state == B_DATA) && (step_phase == STEP_READY) && chunk_room &&
                      (8'(real_step) <= window_bits);
  assign issue_crc  = (state == B_CRC_WAIT) && chunk_room && crc_ready;
  assign take_bits  = issue_data ? real_step : 7'd0;
  assign data_after = data_remaining - 14'(data_step);
  assign real_after = real_remaining - 14'(real_step);

  // A transport block is abandoned on a length error, or when its final
  // parameters turn out unsupported after its payload has started. One of
  // more than eight code blocks releases jobs before its payload ends, so
  // after a length error it is completed with zero bits unless its first
  // zero bit is taken before any of its jobs has left.
  logic active;
  logic slot_grant;
  logic length_flag;
  logic release_first;

  assign tolerant     = (tb.blocks > 9'd8);
  assign active       = (state == B_ALLOC) || (state == B_DATA) || (state == B_CRC_WAIT) ||
                        (state == B_FLUSH) || (state == B_WAIT) || (state == B_TB_END);
  assign abandon      = active && ((length_error && !tolerant) || (pad_taken && release_first) ||
                                   (tb_final && tb.error != ERROR_NONE));
  assign slot_grant   = (state == B_ALLOC) && !busy_slots[next_slot] && !abandon;
  assign tb_take      = (state == B_IDLE) && tb_valid && stream_idle;
  assign tb_done      = (state == B_IDLE);
  assign stream_start = tb_take && !tb.no_payload;
  assign stream_drain = (tb.error != ERROR_NONE);
  assign packer_start = slot_grant;
  assign packer_flush = (state == B_FLUSH) && !chunk_valid;
  assign chunk_push   = issue_data | issue_crc;
  assign window_flush = (state == B_WAIT) && packer_done && last_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= B_IDLE;
      step_phase    <= STEP_SIZE;
      fe_tb_dropped <= 1'b0;
      fe_error      <= '0;
      crc_ready     <= 1'b0;
      tb_good       <= 1'b0;
      tb_popped     <= 1'b0;
      tb_final_seen <= 1'b0;
      tb_dropped    <= 1'b0;
      tb_reported   <= 1'b0;
      length_flag   <= 1'b0;
    end else begin

      // Error report, once the final parameters give its cause
      fe_tb_dropped <= 1'b0;
      if ((tb_dropped || length_flag) && tb_final_seen && !tb_reported) begin
        fe_tb_dropped <= 1'b1;
        fe_error      <= (tb.error != ERROR_NONE) ? tb.error : ERROR_LENGTH;
        tb_reported   <= 1'b1;
      end

      if (verdict_good)
        tb_good <= 1'b1;
      if (polar_pop)
        tb_popped <= 1'b1;
      if (tb_final)
        tb_final_seen <= 1'b1;
      if (length_error && active)
        length_flag <= 1'b1;
      if (cb_crc_done && state == B_CRC_WAIT)
        crc_ready <= 1'b1;

      // Chunk sizes of the block in work
      if (state == B_DATA && step_phase == STEP_SIZE) begin
        if (narrow)
          data_step <= (14'(narrow_room) < data_remaining) ? 7'(narrow_room) : 7'(data_remaining);
        else
          data_step <= (data_remaining > 14'd64) ? 7'd64 : 7'(data_remaining);
        step_phase <= STEP_REAL;
      end
      if (state == B_DATA && step_phase == STEP_REAL) begin
        real_step  <= (14'(data_step) < real_remaining) ? data_step : 7'(real_remaining);
        step_last  <= (14'(data_step) == data_remaining);
        step_phase <= STEP_READY;
      end

      // Data chunk
      if (issue_data) begin
        step_first     <= 1'b0;
        data_remaining <= data_after;
        real_remaining <= real_after;
        if (narrow) begin
          narrow_room <= (9'(data_step) == narrow_room) ? row_width
                                                        : narrow_room - 9'(data_step);
          step_phase  <= STEP_SIZE;
        end else if (data_after >= 14'd64) begin
          data_step <= 7'd64;
          real_step <= (real_after < 14'd64) ? 7'(real_after) : 7'd64;
          step_last <= (data_after == 14'd64);
        end else begin
          step_phase <= STEP_SIZE;
        end
        if (step_last) begin
          if (tb.cb_crc)
            state <= B_CRC_WAIT;
          else
            state <= B_FLUSH;
        end
      end

      // CRC chunk
      if (issue_crc) begin
        crc_ready <= 1'b0;
        state     <= B_FLUSH;
      end

      case (state)
        B_IDLE: begin
          if (tb_take) begin
            first_block       <= 1'b1;
            blocks_left       <= tb.blocks;
            minus_blocks_left <= tb.blocks_minus;
            tb_good           <= 1'b0;
            tb_popped         <= 1'b0;
            tb_final_seen     <= tb_final;
            tb_reported       <= 1'b0;
            length_flag       <= 1'b0;
            tb_dropped        <= (tb.error != ERROR_NONE);
            if (tb.error != ERROR_NONE)
              state <= B_DRAIN;
            else
              state <= B_ALLOC;
          end
        end

        B_ALLOC: begin
          if (slot_grant) begin
            data_remaining <= start_data;
            real_remaining <= start_real;
            narrow         <= (row_width < 9'd64);
            narrow_room    <= row_width;
            step_first     <= 1'b1;
            step_phase     <= STEP_SIZE;
            crc_ready      <= 1'b0;
            state          <= B_DATA;
          end
        end

        B_FLUSH: begin
          if (packer_flush)
            state <= B_WAIT;
        end

        B_WAIT: begin
          if (packer_done) begin
            first_block <= 1'b0;
            blocks_left <= blocks_left - 9'd1;
            if (start_minus)
              minus_blocks_left <= minus_blocks_left - 9'd1;
            if (last_block)
              state <= B_TB_END;
            else
              state <= B_ALLOC;
          end
        end

        B_TB_END: begin
          if (waiting == '0)
            state <= B_IDLE;
        end

        // The stream drains the payload up to tlast on its own
        B_DRAIN: begin
          if (stream_idle && tb_final_seen) begin
            if (tb.family == FAMILY_POLAR)
              state <= B_POP_WAIT;
            else
              state <= B_IDLE;
          end
        end

        B_POP_WAIT: begin
          if (polar_pop)
            state <= B_IDLE;
        end

        default: ;
      endcase

      if (abandon) begin
        crc_ready   <= 1'b0;
        tb_dropped  <= 1'b1;
        state       <= B_DRAIN;
      end
    end
  end

  // ==========================================================================
  // Chunk FIFO
  // ==========================================================================

  always_comb begin
    chunk_new = '0;
    if (issue_crc) begin
      chunk_new.data = {40'd0, cb_parity};
      chunk_new.bits = 7'd24;
    end else begin
      chunk_new.data  = window_data & real_mask;
      chunk_new.bits  = data_step;
      chunk_new.first = step_first;
      chunk_new.last  = step_last;
      chunk_new.crc   = tb.cb_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon)
      chunk_valid <= 1'b0;
    else if (chunk_push)
      chunk_valid <= 1'b1;
    else if (chunk_accept)
      chunk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (chunk_push)
      chunk_head <= chunk_new;
  end

  // ==========================================================================
  // Code-block CRC
  // ==========================================================================

  // Chunks are whole words up to the last one of the block, whose unused
  // top bits enter the CRC as zeros. The CRC steps back over them.
  logic [5:0] crc_unwind;

  assign crc_unwind = 6'(7'd64 - chunk_head.bits);

  fe_crc #(
    .WIDTH      (24),
    .POLYNOMIAL (24'h800063),
    .UNWIND     (1'b1)
  ) u_crc24b (
    .clk        (clk),
    .rst        (rst),
    .data_valid (chunk_accept & chunk_head.crc),
    .data_first (chunk_head.first),
    .data_last  (chunk_head.last),
    .data       (chunk_head.data),
    .unwind     (crc_unwind),
    .done       (cb_crc_done),
    .parity     (cb_parity)
  );

  // ==========================================================================
  // Row packer
  // ==========================================================================

  fe_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cancel       (abandon),
    .block_start  (packer_start),
    .row_width    (row_width),
    .first_fill   (start_fill),
    .rows         (start_rows),
    .slot         (next_slot),
    .chunk_valid  (chunk_valid),
    .chunk        (chunk_head.data),
    .chunk_bits   (chunk_head.bits),
    .chunk_accept (chunk_accept),
    .flush        (packer_flush),
    .block_done   (packer_done),
    .wr_valid     (fe_wr_valid),
    .wr_ready     (fe_wr_ready),
    .wr_row       (fe_wr_row),
    .wr_data      (fe_wr_data)
  );

  // ==========================================================================
  // Slots
  // ==========================================================================

  // Slots are taken in ring order. When a transport block is abandoned,
  // its blocks that were not released give their slots back, and the ring
  // pointer returns to the first of them.
  logic [7:0] slot_freed;
  logic [7:0] slot_reclaimed;

  always_comb begin
    slot_freed     = '0;
    slot_reclaimed = '0;
    if (ldpc_slot_free)
      slot_freed[ldpc_slot_index] = 1'b1;
    if (turbo_slot_free)
      slot_freed[turbo_slot_index] = 1'b1;
    if (polar_slot_free)
      slot_freed[polar_slot_index] = 1'b1;
    for (int i = 0; i < 8; i++)
      if (abandon && 9'(3'(3'(i) - release_slot)) < unreleased)
        slot_reclaimed[i] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_slots <= '0;
      next_slot  <= '0;
    end else begin
      busy_slots <= (busy_slots & ~slot_freed & ~slot_reclaimed) |
                    (slot_grant ? (8'd1 << next_slot) : 8'd0);
      if (abandon)
        next_slot <= release_slot;
      else if (slot_grant)
        next_slot <= next_slot + 3'd1;
    end
  end

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Jobs wait for the transport block's length check and its final
  // parameters, so a dropped transport block produces no output. One with
  // more blocks than slots would stall. Its jobs are released once all
  // eight slots hold them, which is when its payload has passed code block
  // 7, and from then on each job leaves as its block is written, because
  // a length error can no longer drop the transport block. The job record
  // is formed from registers and is registered by the dispatch FIFO.
  logic       release_allowed;
  logic [8:0] release_left;
  logic [8:0] minus_release_left;
  logic [8:0] low_e_left;
  enc_job_t   record;

  assign release_allowed = tb_final_seen && !tb_dropped &&
                           ((tb_good && (tb.family != FAMILY_POLAR || tb_popped)) ||
                            (waiting == 9'd8) || !release_first);
  assign job_valid       = (waiting != '0) && release_allowed && active && !abandon;
  assign job_release     = job_valid && job_ready;
  assign job             = record;

  assign polar_pop_request = (tb.family == FAMILY_POLAR) && !tb_popped &&
                             ((state == B_POP_WAIT) || (tb_good && !tb_dropped && active));
  assign polar_pop_good    = !tb_dropped;

  always_comb begin
    record          = '0;
    record.family   = tb.family;
    record.slot     = release_slot;
    record.first_cb = release_first;
    record.last_cb  = (release_left == 9'd1);
    record.bg       = tb.bg;
    record.ils      = tb.ils;
    record.zc       = tb.zc;
    record.kb       = tb.kb;
    record.k        = (minus_release_left != '0) ? tb.k_minus : tb.k_plus;
    record.kprime   = tb.kprime;
    record.filler   = release_first ? tb.filler : 6'd0;
    record.a        = tb.a;
    record.e        = (low_e_left != '0) ? tb.e_low : tb.e_high;
    record.ncb      = (minus_release_left != '0) ? tb.ncb_minus : tb.ncb_plus;
    record.k0       = (minus_release_left != '0) ? tb.k0_minus : tb.k0_plus;
    record.qm       = tb.qm;
    record.rnti     = tb.rnti;
    record.mask     = tb.mask;
    record.log2n    = tb.log2n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_slot <= '0;
      unreleased   <= '0;
      waiting      <= '0;
    end else begin
      if (job_release)
        release_slot <= release_slot + 3'd1;
      if (tb_take)
        release_slot <= next_slot;
      unreleased <= unreleased + 9'(slot_grant) - 9'(job_release);
      waiting    <= waiting + 9'(state == B_WAIT && packer_done) - 9'(job_release);
      if (abandon || tb_take) begin
        unreleased <= '0;
        waiting    <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_release) begin
      release_first <= 1'b0;
      release_left  <= release_left - 9'd1;
      if (minus_release_left != '0)
        minus_release_left <= minus_release_left - 9'd1;
      if (low_e_left != '0)
        low_e_left <= low_e_left - 9'd1;
    end
    if (tb_take) begin
      release_first      <= 1'b1;
      release_left       <= tb.blocks;
      minus_release_left <= tb.blocks_minus;
    end
    if (tb_final)
      low_e_left <= tb.e_split;
  end

  assign fe_busy = params_busy | stream_busy | (state != B_IDLE) | job_valid;

endmodule
