// ============================================================================
// rate_matcher.sv -- circular buffers, bit selection and output packing
// ============================================================================

module rate_matcher
  import enc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rm_job_valid,
  output logic         rm_job_ready,
  input  enc_job_t     rm_job,

  output logic         fill_grant,
  output logic [1:0]   fill_family,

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
  input  logic [23:0]  turbo_segment_words,
  input  logic [23:0]  turbo_segment_last,
  input  logic [7:0]   turbo_frontier,
  input  logic         turbo_stream_ready,

  output logic         rm_valid,
  input  logic         rm_ready,
  output logic [63:0]  rm_data,
  output logic         rm_last,

  output logic         cb_done,
  output logic         tb_done,
  output logic         busy
);

  localparam int ROWS = 10;

  typedef struct packed {
    logic [3:0]  rows;
    logic [15:0] row_bits;
    logic [14:0] step;
    logic [14:0] start_index;
    logic [14:0] filler_start;
    logic [14:0] filler_end;
    logic [14:0] filler_bits;
    logic [14:0] tail_bits;
    logic        gap;
    logic [14:0] valid_bits;
  } read_params_t;

  // Fields of a job that the rate matcher reads. The others are not stored.
  typedef struct packed {
    logic [1:0]  family;
    logic        last_cb;
    logic [8:0]  zc;
    logic [13:0] k;
    logic [13:0] kprime;
    logic [5:0]  filler;
    logic [15:0] e;
    logic [14:0] ncb;
    logic [14:0] k0;
    logic [3:0]  qm;
  } job_fields_t;

  function automatic job_fields_t kept_fields(enc_job_t job);
    job_fields_t fields;
    fields.family  = job.family;
    fields.last_cb = job.last_cb;
    fields.zc      = job.zc;
    fields.k       = job.k;
    fields.kprime  = job.kprime;
    fields.filler  = job.filler;
    fields.e       = job.e;
    fields.ncb     = job.ncb;
    fields.k0      = job.k0;
    fields.qm      = job.qm;
    return fields;
  endfunction

  function automatic enc_job_t restored_job(job_fields_t fields);
    enc_job_t job;
    job         = '0;
    job.family  = fields.family;
    job.last_cb = fields.last_cb;
    job.zc      = fields.zc;
    job.k       = fields.k;
    job.kprime  = fields.kprime;
    job.filler  = fields.filler;
    job.e       = fields.e;
    job.ncb     = fields.ncb;
    job.k0      = fields.k0;
    job.qm      = fields.qm;
    return job;
  endfunction

  // ==========================================================================
  // Job queue
  // ==========================================================================

  logic        queue_ready;
  logic        queue_valid;
  logic        queue_pop;
  job_fields_t queue_fields;

  rm_job_fifo #(
    .WIDTH ($bits(job_fields_t))
  ) u_job_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (rm_job_valid),
    .push_ready (queue_ready),
    .push_job   (kept_fields(rm_job)),
    .pop_valid  (queue_valid),
    .pop_ready  (queue_pop),
    .pop_job    (queue_fields)
  );

  // No transfer is taken while the unit is in reset
  assign rm_job_ready = queue_ready & ~rst;

  // ==========================================================================
  // Half ownership
  // ==========================================================================

  logic         fill_busy;
  logic         fill_half;
  logic         fill_start;
  logic         setup_pending;
  logic         setup_start;
  logic         pending_half;
  logic         params_ready;
  logic         read_busy;
  logic         read_half;
  logic         read_start;
  logic [1:0]   half_full;
  job_fields_t  half_job [2];
  job_fields_t  setup_fields;
  enc_job_t     read_job;
  read_params_t read_params;
  enc_job_t     setup_job;

  logic         setup_busy;
  logic         setup_done;
  logic         packer_active;
  logic         packer_last_taken;
  logic         packer_done;
  logic         reads_done;
  logic         block_done;
  logic         rows_idle;

  // The read parameters have one register set, the outputs of the setup.
  // The setup of a job therefore waits until the read of the job before it
  // has started and taken its own parameters. The done pulse of the setup
  // comes after its last busy cycle, so a new start also waits it out.
  assign fill_start  = !fill_busy && queue_valid && !half_full[fill_half] && !setup_pending;
  assign queue_pop   = fill_start;
  assign setup_start = setup_pending && !setup_busy && !setup_done && !params_ready;
  // A turbo half may also be read while it is filled, once the engine's
  // frontier is far enough ahead (section Rate matcher of the specification)
  logic [7:0] turbo_frontier_seen;
  logic       turbo_lead;
  logic       turbo_streaming;

  always_ff @(posedge clk) begin
    turbo_frontier_seen <= turbo_frontier;
  end

  // With fewer than 121 rows a column (K below 3837) the tile can take
  // longer to capture a parity group than the read takes for its words, so
  // the fill may average three cycles a word against the read's two. Such a
  // block is read during its fill only once its first segment is complete
  // and the words still to come, at three cycles each plus
  // TURBO_LEAD_MARGIN, are written before the read reaches the last parity
  // word. Both counts are kept in thirds of a cycle of the read, so one
  // compare decides.
  localparam logic [10:0] TURBO_LEAD_MARGIN = 11'd32;

  logic        turbo_systematic_first;
  logic [10:0] turbo_written;
  logic [10:0] turbo_needed;
  logic        turbo_ahead;
  logic [13:0] turbo_columns;
  job_fields_t fill_fields;

  // Icarus cannot select a member of an unpacked array element by a variable
  // index, so the half being filled is copied out first
  assign fill_fields   = half_job[fill_half];
  assign turbo_columns = fill_fields.k + 14'd35;

  always_ff @(posedge clk) begin
    turbo_systematic_first <= (fill_fields.k0 < {1'b0, turbo_columns[13:5], 5'b00000});
    turbo_needed           <= 11'(turbo_segment_words[7:0]) + 11'(turbo_segment_words[15:8])
                              + (turbo_systematic_first ? 11'(turbo_segment_words[23:16]) * 11'd3
                                                        : 11'(turbo_segment_words[23:16]))
                              + TURBO_LEAD_MARGIN;
    turbo_ahead            <= (turbo_written >= turbo_needed);
  end

  always_ff @(posedge clk) begin
    if (rst || fill_start)
      turbo_written <= '0;
    else if (word_valid && word_ready)
      turbo_written <= turbo_written + 11'd3;
  end

  // A half of K = 3837 or more (121 rows a column or more) is read from the
  // stream flag, or once the frontier has passed a first parity segment and
  // the systematic segment behind it. The tile emits such a group in three
  // or four chunks a column while it captures the next, and the systematic
  // segment covers the capture of the next parity segment's first group, so
  // the fill stays ahead of the read.
  localparam logic [13:0] TURBO_EARLY_MIN_K = 14'd3837;

  logic turbo_early;
  logic turbo_through;

  always_ff @(posedge clk) begin
    turbo_early   <= (fill_fields.k >= TURBO_EARLY_MIN_K);
    turbo_through <= (fill_fields.k >= TURBO_EARLY_MIN_K) && !turbo_systematic_first
                     && (turbo_segment_words[15:8] != 8'd0)
                     && (9'(turbo_frontier) >= 9'(turbo_segment_words[7:0]) + 9'(turbo_segment_words[15:8]));
  end

  always_ff @(posedge clk) begin
    turbo_lead <= turbo_early || ((turbo_frontier >= turbo_segment_words[7:0]) && turbo_ahead);
  end

  assign turbo_streaming = fill_busy && (fill_half == read_half) && (fill_family == FAMILY_TURBO)
                           && !half_full[read_half] && ((turbo_stream_ready && turbo_lead) || turbo_through);
  assign read_start  = !read_busy && rows_idle && params_ready
                       && (half_full[read_half] || turbo_streaming);

  // The engine's layout of a half is taken with its words, since the engine
  // may start its next block before the half is read
  logic [47:0] turbo_layout [2];

  always_ff @(posedge clk) begin
    if (word_valid && word_ready)
      turbo_layout[fill_half] <= {turbo_segment_last, turbo_segment_words};
  end

  // Once its fill is over, every word of a half can be read
  logic [7:0] turbo_streamed_frontier;

  assign turbo_streamed_frontier = (fill_busy && fill_half == read_half
                                    && fill_family == FAMILY_TURBO) ? turbo_frontier_seen : 8'hff;

  assign read_job    = restored_job(half_job[read_half]);
  assign setup_job   = restored_job(setup_fields);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_family   <= FAMILY_LDPC;
      fill_busy     <= 1'b0;
      fill_half     <= 1'b0;
      setup_pending <= 1'b0;
      pending_half  <= 1'b0;
      params_ready  <= 1'b0;
      read_busy     <= 1'b0;
      read_half     <= 1'b0;
      half_full     <= '0;
    end else begin
      if (fill_start) begin
        fill_busy     <= 1'b1;
        fill_family   <= queue_fields.family;
        setup_pending <= 1'b1;
        pending_half  <= fill_half;
      end

      if (setup_start)
        setup_pending <= 1'b0;

      if (packer_done) begin
        fill_busy            <= 1'b0;
        half_full[fill_half] <= 1'b1;
        fill_half            <= ~fill_half;
      end

      if (setup_done)
        params_ready <= 1'b1;

      if (read_start) begin
        read_busy    <= 1'b1;
        params_ready <= 1'b0;
      end

      if (reads_done) begin
        half_full[read_half] <= 1'b0;
        read_half            <= ~read_half;
      end

      if (block_done)
        read_busy <= 1'b0;
    end
  end

  // The half's job is held from the start of its fill to the end of its
  // read, behind a clock gate for each half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        job_clk;
    job_fields_t job_fields;

    clock_gate u_job_gate (
      .clk         (clk),
      .enable      (fill_start & (fill_half == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_fields <= queue_fields;
    end

    assign half_job[half] = job_fields;
  end

  // The setup reads its own copy of the job, taken as it starts, so that
  // the half select stays out of its arithmetic
  always_ff @(posedge clk) begin
    if (setup_start)
      setup_fields <= half_job[pending_half];
  end

  assign fill_grant = packer_active & ~packer_last_taken & ~rst;

  // ==========================================================================
  // Read parameters
  // ==========================================================================

  rm_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .start        (setup_start),
    .job          (setup_job),
    .busy         (setup_busy),
    .done         (setup_done),
    .rows         (read_params.rows),
    .row_bits     (read_params.row_bits),
    .step         (read_params.step),
    .start_index  (read_params.start_index),
    .filler_start (read_params.filler_start),
    .filler_end   (read_params.filler_end),
    .filler_bits  (read_params.filler_bits),
    .tail_bits    (read_params.tail_bits),
    .gap          (read_params.gap),
    .valid_bits   (read_params.valid_bits)
  );

  // ==========================================================================
  // Fill side, on the gated clock
  // ==========================================================================

  logic         run_pending;
  logic         run_hold;
  logic         run_contends;
  logic         same_half;
  logic         read_urgent;
  logic         fill_clk;
  logic         fill_word_mode;
  logic         fill_col_ready;
  logic         fill_word_ready;
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  assign fill_word_mode = (queue_fields.family == FAMILY_TURBO);

  // The reset opens the gate so that the synchronous reset reaches the packer
  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (rst | packer_active),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  rm_fill_packer u_fill (
    .clk        (clk),
    .gated_clk  (fill_clk),
    .rst        (rst),
    .start      (fill_start),
    .word_mode  (fill_word_mode),
    .active     (packer_active),
    .last_taken (packer_last_taken),
    .done       (packer_done),
    .col_valid  (col_valid),
    .col_ready  (fill_col_ready),
    .col_data   (col_data),
    .col_bits   (col_bits),
    .col_last   (col_last),
    .word_valid (word_valid & ~run_contends),
    .word_ready (fill_word_ready),
    .word_addr  (word_addr),
    .word_data  (word_data),
    .word_last  (word_last),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  assign col_ready  = fill_col_ready & ~rst;
  assign word_ready = fill_word_ready & ~rst & ~run_contends;

  // ==========================================================================
  // Circular buffer banks
  // ==========================================================================

  logic         read_valid;
  logic [7:0]   read_addr;
  logic [7:0]   read_addr_low;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr  [4];
  logic [63:0]  bank_rdata [4];
  logic [127:0] read_data;

  // The low macro of a half has its own read address, a word on when a read
  // starts in the upper half
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank]   = wr_valid && (fill_half == (bank >= 2));
      bank_ce[bank]   = bank_we[bank] || (read_valid && (read_half == (bank >= 2)));
      bank_addr[bank] = bank_we[bank] ? wr_addr : ((bank % 2 == 0) ? read_addr_low : read_addr);
    end
  end

  sram_cbuf_bank u_cbuf_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (wr_data[63:0]),
    .rdata   (bank_rdata[0])
  );

  sram_cbuf_bank u_cbuf_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (wr_data[127:64]),
    .rdata   (bank_rdata[1])
  );

  sram_cbuf_bank u_cbuf_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (wr_data[63:0]),
    .rdata   (bank_rdata[2])
  );

  sram_cbuf_bank u_cbuf_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (wr_data[127:64]),
    .rdata   (bank_rdata[3])
  );

  // The read data select has a register of its own, away from the job and
  // parameter selects on read_half. Both change only with no read in flight.
  logic data_half;

  always_ff @(posedge clk) begin
    data_half <= read_half;
  end

  assign read_data = data_half ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic                 run_mode;
  logic                 run_valid;
  logic                 run_ready;
  logic [7:0]           run_addr;
  logic [6:0]           run_offset;
  logic [7:0]           run_length;
  logic                 run_last;

  logic                 issue_valid;
  logic [3:0]           issue_row;
  logic [8:0]           issue_length;
  logic [ROWS-1:0][9:0] room;
  logic [ROWS-1:0]      row_low;
  logic [ROWS-1:0]      row_hungry;
  logic [ROWS-1:0][ROWS-1:0] row_ahead;
  logic [ROWS-1:0][5:0] row_tail;
  logic [ROWS-1:0]      fetched;
  logic                 data_valid;
  logic [3:0]           data_row;
  logic [5:0]           data_tail;
  logic [6:0]           data_offset;
  logic [6:0]           data_turn;
  logic [7:0]           data_end;
  logic [6:0]           data_resume;
  logic [7:0]           data_resume_end;
  logic [6:0]           data_resume_turn;
  logic [7:0]           data_length;

  assign run_mode = (read_job.family == FAMILY_TURBO);

  turbo_cbuf_runs u_turbo_runs (
    .clk           (clk),
    .rst           (rst),
    .start         (read_start & run_mode),
    .e             (read_job.e),
    .segment_words (turbo_layout[read_half][23:0]),
    .segment_last  (turbo_layout[read_half][47:24]),
    .frontier      (turbo_streamed_frontier),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_addr   (run_addr),
    .run_offset (run_offset),
    .run_length (run_length),
    .run_last   (run_last)
  );

  // While a turbo half is read during its fill, a word write and a run's
  // read must not meet at the macro port a cycle later. The read wins while
  // its row holds less than half of its capacity, the fill otherwise, so the
  // read keeps its 64 bits a cycle and the fill takes the rest.
  // An urgent row has at least 320 bits of room and a run in flight takes
  // at most 255, so the pending run is known to request without the room
  // subtraction. That keeps the adder off the word-accept select.
  assign same_half    = fill_busy && (fill_half == read_half);
  assign read_urgent  = (room[0] >= 10'd320);
  assign run_contends = same_half && read_urgent && run_pending;
  assign run_hold     = same_half && !read_urgent && word_valid && fill_word_ready;

  rm_read_issue #(
    .ROWS (ROWS)
  ) u_issue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (read_start),
    .run_mode     (run_mode),
    .rows         (read_params.rows),
    .row_bits     (read_params.row_bits),
    .step         (read_params.step),
    .start_index  (read_params.start_index),
    .filler_start (read_params.filler_start),
    .filler_end   (read_params.filler_end),
    .filler_size  (read_params.filler_bits),
    .tail_bits    (read_params.tail_bits),
    .gap          (read_params.gap),
    .valid_bits   (read_params.valid_bits),
    .e            (read_job.e),
    .room         (room),
    .low          (row_low),
    .hungry       (row_hungry),
    .ahead        (row_ahead),
    .tail         (row_tail),
    .issue_valid  (issue_valid),
    .issue_row    (issue_row),
    .issue_length (issue_length),
    .fetched      (fetched),
    .reads_done   (reads_done),
    .run_valid    (run_valid),
    .run_pending  (run_pending),
    .run_hold     (run_hold),
    .run_ready    (run_ready),
    .run_addr     (run_addr),
    .run_offset   (run_offset),
    .run_length   (run_length),
    .run_last     (run_last),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_addr_low (read_addr_low),
    .data_valid   (data_valid),
    .data_row     (data_row),
    .data_tail    (data_tail),
    .data_offset  (data_offset),
    .data_turn    (data_turn),
    .data_end     (data_end),
    .data_resume  (data_resume),
    .data_resume_end (data_resume_end),
    .data_resume_turn (data_resume_turn),
    .data_length  (data_length)
  );

  logic        chunk_valid;
  logic        chunk_ready;
  logic [69:0] chunk_data;
  logic [6:0]  chunk_length;
  logic        chunk_cb_last;
  logic        chunk_tb_last;

  rm_row_buffers #(
    .ROWS (ROWS)
  ) u_rows (
    .clk           (clk),
    .rst           (rst),
    .start         (read_start),
    .rows          (read_params.rows),
    .row_bits      (read_params.row_bits),
    .last_cb       (read_job.last_cb),
    .issue_valid   (issue_valid),
    .issue_row     (issue_row),
    .issue_length  (issue_length),
    .room          (room),
    .low           (row_low),
    .hungry        (row_hungry),
    .ahead         (row_ahead),
    .tail          (row_tail),
    .fetched       (fetched),
    .data_valid    (data_valid),
    .data_row      (data_row),
    .data_tail     (data_tail),
    .data_offset   (data_offset),
    .data_turn     (data_turn),
    .data_end      (data_end),
    .data_resume   (data_resume),
    .data_resume_end (data_resume_end),
    .data_resume_turn (data_resume_turn),
    .data_length   (data_length),
    .read_data     (read_data),
    .chunk_ready   (chunk_ready),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_cb_last (chunk_cb_last),
    .chunk_tb_last (chunk_tb_last),
    .block_done    (block_done),
    .idle          (rows_idle)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  logic packer_busy;

  rm_out_packer u_out (
    .clk           (clk),
    .rst           (rst),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_data    (chunk_data),
    .chunk_length  (chunk_length),
    .chunk_cb_last (chunk_cb_last),
    .chunk_tb_last (chunk_tb_last),
    .rm_valid      (rm_valid),
    .rm_ready      (rm_ready),
    .rm_data       (rm_data),
    .rm_last       (rm_last),
    .cb_done       (cb_done),
    .tb_done       (tb_done),
    .busy          (packer_busy)
  );

  assign busy = queue_valid | fill_busy | (|half_full) | read_busy | chunk_valid | packer_busy;

endmodule
