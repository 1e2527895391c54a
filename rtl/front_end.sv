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

  // The front end has no clock gate
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // ==========================================================================
  // Descriptor parameters
  // ==========================================================================

  logic   desc_release;
  logic   polar_pop;
  logic   params_busy;
  logic   tb_valid;
  logic   tb_take;
  logic   tb_final;
  fe_tb_t tb;

  fe_params u_params (
    .clk          (clk),
    .rst          (rst),
    .dq_valid     (dq_valid),
    .dq_word0     (dq_word0),
    .dq_word1     (dq_word1),
    .desc_release (desc_release),
    .desc_popped  (polar_pop),
    .tb_valid     (tb_valid),
    .tb_ready     (tb_take),
    .tb           (tb),
    .tb_final     (tb_final),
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

  fe_tb_t      current;
  logic        stream_start;
  logic        stream_drain;
  logic        abandon;
  logic        verdict_good;
  logic        length_error;
  logic [7:0]  window_bits;
  logic [63:0] window_data;
  logic [6:0]  take_bits;
  logic        window_flush;
  logic        stream_idle;
  logic        stream_busy;

  fe_stream u_stream (
    .clk          (clk),
    .rst          (rst),
    .pld_tvalid   (pld_tvalid),
    .pld_tdata    (pld_tdata),
    .pld_tlast    (pld_tlast),
    .pld_tready   (pld_tready),
    .tb_start     (stream_start),
    .tb_drain     (stream_drain),
    .tb_beats     (current.beats),
    .tb_tail_bits (current.tail_bits),
    .tb_crc       (current.tb_crc),
    .tb_crc16     (current.tb_crc16),
    .tb_abandon   (abandon),
    .verdict_good (verdict_good),
    .length_error (length_error),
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

  // Chunks on their way to the packer, two entries deep so that a chunk
  // is issued on registered state alone
  typedef struct packed {
    logic [63:0] data;
    logic [6:0]  bits;
    logic        first;
    logic        last;
    logic        crc;
  } chunk_t;

  chunk_t       chunk_new;
  chunk_t       chunk_head;
  chunk_t       chunk_spare;
  logic [1:0]   chunk_count;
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

  assign last_block  = (blocks_left == 9'd1);
  assign start_minus = (minus_blocks_left != '0);
  assign start_data  = first_block ? current.data_first :
                       start_minus ? current.data_minus : current.data_plus;
  assign start_real  = last_block ? current.data_last : start_data;
  assign start_rows  = start_minus ? current.rows_minus : current.rows_plus;
  assign start_fill  = first_block ? current.filler : 6'd0;

  // Chunk sizing. Wide rows take the odd remainder first and then whole
  // words, so the code-block CRC always sees full words after the first.
  // Rows below 64 bits take each chunk up to the row end, and size every
  // chunk afresh in two extra cycles. real_step stops at the payload end
  // of a padded last block and the rest of the chunk is zero.
  logic [63:0] real_mask;
  logic        issue_data;
  logic        issue_crc;
  logic [13:0] data_after;
  logic [13:0] real_after;

  assign real_mask  = real_step[6] ? '1 : ((64'd1 << real_step) - 64'd1);
  assign chunk_room = (chunk_count != 2'd2);
  assign issue_data = (state == B_DATA) && (step_phase == STEP_READY) && chunk_room &&
                      (8'(real_step) <= window_bits);
  assign issue_crc  = (state == B_CRC_WAIT) && chunk_room && crc_ready;
  assign take_bits  = issue_data ? real_step : 7'd0;
  assign data_after = data_remaining - 14'(data_step);
  assign real_after = real_remaining - 14'(real_step);

  // A transport block is abandoned on a length error, or when its final
  // parameters turn out unsupported after its payload has started.
  logic active;
  logic slot_grant;

  assign active       = (state == B_ALLOC) || (state == B_DATA) || (state == B_CRC_WAIT) ||
                        (state == B_FLUSH) || (state == B_WAIT) || (state == B_TB_END);
  assign abandon      = active && (length_error || (tb_final && tb.error != ERROR_NONE));
  assign slot_grant   = (state == B_ALLOC) && !busy_slots[next_slot] && !abandon;
  assign tb_take      = (state == B_IDLE) && tb_valid;
  assign stream_start = tb_take;
  assign stream_drain = (tb.error != ERROR_NONE);
  assign packer_start = slot_grant;
  assign packer_flush = (state == B_FLUSH) && !chunk_valid;
  assign chunk_push   = issue_data | issue_crc;
  assign chunk_valid  = (chunk_count != '0);
  assign window_flush = (state == B_WAIT) && packer_done && last_block;

  always_ff @(posedge clk) begin
    if (tb_take || tb_final)
      current <= tb;
  end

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
    end else begin

      // Drop report, once the final parameters give its cause
      fe_tb_dropped <= 1'b0;
      if (tb_dropped && tb_final_seen && !tb_reported) begin
        fe_tb_dropped <= 1'b1;
        fe_error      <= (current.error != ERROR_NONE) ? current.error : ERROR_LENGTH;
        tb_reported   <= 1'b1;
      end

      if (verdict_good)
        tb_good <= 1'b1;
      if (polar_pop)
        tb_popped <= 1'b1;
      if (tb_final)
        tb_final_seen <= 1'b1;
      if (cb_crc_done && state == B_CRC_WAIT)
        crc_ready <= 1'b1;

      // Chunk sizes of the block in work
      if (state == B_DATA && step_phase == STEP_SIZE) begin
        if (narrow)
          data_step <= (14'(narrow_room) < data_remaining) ? 7'(narrow_room) : 7'(data_remaining);
        else
          data_step <= (data_remaining[5:0] == '0) ? 7'd64 : 7'(data_remaining[5:0]);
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
          narrow_room <= (9'(data_step) == narrow_room) ? current.row_width
                                                        : narrow_room - 9'(data_step);
          step_phase  <= STEP_SIZE;
        end else begin
          data_step <= 7'd64;
          real_step <= (real_after < 14'd64) ? 7'(real_after) : 7'd64;
          step_last <= (data_after == 14'd64);
        end
        if (step_last) begin
          if (current.cb_crc)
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
            narrow         <= (current.row_width < 9'd64);
            narrow_room    <= current.row_width;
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
            if (current.family == FAMILY_POLAR)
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
      chunk_new.crc   = current.cb_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon)
      chunk_count <= '0;
    else
      chunk_count <= chunk_count + 2'(chunk_push) - 2'(chunk_accept);
  end

  always_ff @(posedge clk) begin
    if ((chunk_push && chunk_count == '0) ||
        (chunk_accept && chunk_push && chunk_count == 2'd1) ||
        (chunk_accept && chunk_count == 2'd2))
      chunk_head <= (chunk_count == 2'd2) ? chunk_spare : chunk_new;
    if (chunk_push && !chunk_accept && chunk_count == 2'd1)
      chunk_spare <= chunk_new;
  end

  // ==========================================================================
  // Code-block CRC
  // ==========================================================================

  // The first chunk of a block is moved to the top of the word. The zeros
  // then lead the message and leave the CRC unchanged.
  logic [63:0] crc_data;

  assign crc_data = chunk_head.first ? (chunk_head.data << (7'd64 - chunk_head.bits))
                                     : chunk_head.data;

  fe_crc #(
    .WIDTH      (24),
    .POLYNOMIAL (24'h800063)
  ) u_crc24b (
    .clk        (clk),
    .rst        (rst),
    .data_valid (chunk_accept & chunk_head.crc),
    .data_first (chunk_head.first),
    .data_last  (chunk_head.last),
    .data       (crc_data),
    .done       (cb_crc_done),
    .parity     (cb_parity)
  );

  // ==========================================================================
  // Row packer
  // ==========================================================================

  fe_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .cancel       (abandon),
    .block_start  (packer_start),
    .row_width    (current.row_width),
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
  // more blocks than slots would stall, so its oldest block is released
  // once all eight slots hold its unreleased blocks. The job record is
  // formed from registers and is registered by the dispatch FIFO.
  logic       release_allowed;
  logic       release_first;
  logic [8:0] release_left;
  logic [8:0] minus_release_left;
  logic [8:0] low_e_left;
  enc_job_t   record;

  assign release_allowed = tb_final_seen && !tb_dropped &&
                           ((tb_good && (current.family != FAMILY_POLAR || tb_popped)) ||
                            (waiting == 9'd8));
  assign job_valid       = (waiting != '0) && release_allowed && active && !abandon;
  assign job_release     = job_valid && job_ready;
  assign job             = record;

  assign polar_pop_request = (current.family == FAMILY_POLAR) && !tb_popped &&
                             ((state == B_POP_WAIT) || (tb_good && !tb_dropped && active));
  assign polar_pop_good    = !tb_dropped;

  always_comb begin
    record          = '0;
    record.family   = current.family;
    record.slot     = release_slot;
    record.first_cb = release_first;
    record.last_cb  = (release_left == 9'd1);
    record.bg       = current.bg;
    record.ils      = current.ils;
    record.zc       = current.zc;
    record.kb       = current.kb;
    record.k        = (minus_release_left != '0) ? current.k_minus : current.k_plus;
    record.kprime   = current.kprime;
    record.filler   = release_first ? current.filler : 6'd0;
    record.a        = current.a;
    record.e        = (low_e_left != '0) ? current.e_low : current.e_high;
    record.ncb      = (minus_release_left != '0) ? current.ncb_minus : current.ncb_plus;
    record.k0       = (minus_release_left != '0) ? current.k0_minus : current.k0_plus;
    record.qm       = current.qm;
    record.rnti     = current.rnti;
    record.mask     = current.mask;
    record.log2n    = current.log2n;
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
