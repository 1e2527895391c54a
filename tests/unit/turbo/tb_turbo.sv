// ============================================================================
// tb_turbo.sv -- unit testbench of the turbo engine and its run list
// ============================================================================

`timescale 1ns/1ps

module tb_turbo;

  import enc_pkg::*;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  string vectors;
  int    stall_percent;
  int    corrupt;
  int    seed;
  int    reset_case;
  int    reset_delay;
  int    trace;
  int    grant_wait;
  string index_fault;
  string cycles;
  int    cycles_write;
  int    cycles_shift;
  int    refuse_percent;
  int    refuse_run;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/turbo/vectors";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_case=%d", reset_case))
      reset_case = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay))
      reset_delay = 300;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    if (!$value$plusargs("grant_wait=%d", grant_wait))
      grant_wait = 40;
    if (!$value$plusargs("index_fault=%s", index_fault))
      index_fault = "";
    if (!$value$plusargs("cycles=%s", cycles))
      cycles = "";
    if (!$value$plusargs("cycles_write=%d", cycles_write))
      cycles_write = 0;
    if (!$value$plusargs("cycles_shift=%d", cycles_shift))
      cycles_shift = 0;
    if (!$value$plusargs("refuse=%d", refuse_percent))
      refuse_percent = 0;
    if (!$value$plusargs("refuse_run=%d", refuse_run))
      refuse_run = 1;
    void'($urandom(seed));
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Phase trace
  logic [3:0] last_phase = 4'd0;

  always @(posedge clk) begin
    if (trace != 0 && 4'(u_dut.phase) != last_phase)
      $display("cycle %0d phase %0d", cycle, u_dut.phase);
    last_phase <= 4'(u_dut.phase);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         job_valid = 1'b0;
  logic         job_request = 1'b0;
  logic         job_ready;
  enc_job_t     job;
  logic         req_valid;
  logic         req_yield;
  logic         req_ready;
  logic         req_write;
  logic [7:0]   req_row;
  logic [2:0]   req_bank;
  logic [383:0] req_data;
  logic         rd_valid;
  logic [383:0] rd_data;
  logic         fill_grant = 1'b0;
  logic         word_valid;
  logic         word_ready;
  logic [7:0]   word_addr;
  logic [127:0] word_data;
  logic         word_last;
  logic [23:0]  segment_words;
  logic [23:0]  segment_last;
  logic [7:0]   frontier;
  logic         stream_ready;
  logic         slot_free;
  logic [2:0]   slot_index;
  logic         busy;

  turbo_engine u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job         (job),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_yield   (req_yield),
    .req_write   (req_write),
    .req_row     (req_row),
    .req_bank    (req_bank),
    .req_data    (req_data),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_last   (word_last),
    .segment_words (segment_words),
    .segment_last  (segment_last),
    .frontier      (frontier),
    .stream_ready  (stream_ready),
    .slot_free   (slot_free),
    .slot_index  (slot_index),
    .busy        (busy)
  );

  logic       run_start = 1'b0;
  logic       run_valid;
  logic       run_ready;
  logic [7:0] run_addr;
  logic [6:0] run_offset;
  logic [7:0] run_length;
  logic       run_last;

  turbo_cbuf_runs u_runs (
    .clk           (clk),
    .rst           (rst),
    .start         (run_start),
    .e             (job.e),
    .segment_words (segment_words),
    .segment_last  (segment_last),
    .frontier      (frontier),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_addr   (run_addr),
    .run_offset (run_offset),
    .run_length (run_length),
    .run_last   (run_last)
  );

  // The job is offered from a flop, as by the dispatcher
  always @(posedge clk)
    job_valid <= job_request && !(job_valid && job_ready);

  // ==========================================================================
  // Index checks of the engine's three-entry arrays
  // ==========================================================================

  // Each of these indices has two bits and selects one of three entries, so
  // synthesis leaves the value of a fourth entry open. Each check samples the
  // index on the edge where its read is taken, and only when it is taken.

  // segment_size (layout), segment_next (tile start) and written (frontier)
  always @(posedge u_dut.engine_clk) begin
    if (u_dut.layout_state == u_dut.LAYOUT_WORDS)
      assert (u_dut.layout_segment < 2'd3)
        else $error("index check: layout_segment is %0d", u_dut.layout_segment);
    if (!(u_dut.rst || u_dut.phase == u_dut.IDLE || u_dut.phase == u_dut.LOAD)
        && u_dut.tile_state == u_dut.TILE_SEGMENT && u_dut.segment_found
        && u_dut.pack_segment_ready && !u_dut.pack_valid)
      assert (u_dut.segment_next < 2'd3)
        else $error("index check: segment_next is %0d", u_dut.segment_next);
    if (!(u_dut.rst || u_dut.job_accept) && u_dut.word_taken)
      assert (u_dut.word_segment < 2'd3)
        else $error("index check: word_segment is %0d", u_dut.word_segment);
  end

  // segment_base and segment_drop, taken by the packer at a segment start
  always @(posedge u_dut.u_packer.clk) begin
    if (u_dut.u_packer.segment_start && !u_dut.u_packer.rst)
      assert (u_dut.tile_segment < 3'd3)
        else $error("index check: tile_segment is %0d", u_dut.tile_segment);
  end

  // +index_fault=NAME forces that index to 3 from the first cycle in which
  // its read is taken, so that its check must fail. The choice waits for the
  // first clock edge, after the settings are read.
  initial begin
    @(negedge clk);
    case (index_fault)
      "layout_segment": begin
        do @(negedge clk); while (u_dut.layout_state != u_dut.LAYOUT_WORDS);
        force u_dut.layout_segment = 2'd3;
      end
      "segment_next": begin
        do @(negedge clk); while (!(u_dut.tile_state == u_dut.TILE_SEGMENT && u_dut.segment_found
                                    && u_dut.pack_segment_ready && !u_dut.pack_valid));
        force u_dut.segment_next = 2'd3;
      end
      "tile_segment": begin
        do @(negedge clk); while (!u_dut.u_packer.segment_start);
        force u_dut.tile_segment = 3'd3;
      end
      "word_segment": begin
        do @(negedge clk); while (!u_dut.word_taken);
        force u_dut.word_segment = 2'd3;
      end
      "": ;
      default: $fatal(1, "unknown index_fault %s", index_fault);
    endcase
  end

  // ==========================================================================
  // Code-block buffer model, read data two cycles after the request
  // ==========================================================================

  // Requests marked yield are refused at random, as the LDPC engine's
  // column reads refuse them in the design. Every other request is taken,
  // which the engine relies on for its second-parity word writes.

  logic [383:0] cb_memory [256];
  logic [383:0] read_pipe [2];
  logic         read_valid_pipe [2];
  logic         refuse = 1'b0;
  int           refused;

  // A refusal lasts 1 to refuse_run cycles, since the LDPC claim holds the
  // port for whole runs of column reads and can stretch the load of a short
  // block past the end of its layout.
  int           refuse_left;

  always @(posedge clk) begin
    if (refuse_left > 0) begin
      refuse      <= 1'b1;
      refuse_left <= refuse_left - 1;
    end else if ((refuse_percent != 0) && ($urandom_range(0, 99) < refuse_percent)) begin
      refuse      <= 1'b1;
      refuse_left <= $urandom_range(0, refuse_run - 1);
    end else begin
      refuse <= 1'b0;
    end
    if (rst)
      refused <= 0;
    else if (req_valid && !req_ready)
      refused <= refused + 1;
  end

  assign req_ready = !(req_yield && refuse);

  always @(posedge clk) begin
    if (trace > 3 && u_dut.pack_valid && u_dut.pack_ready)
      $display("cycle %0d chunk column %0d chunk %0d count %0d last %0d budget %0d group %0d", cycle,
               u_dut.tile_column, u_dut.tile_chunk, u_dut.pack_count, u_dut.pack_last, u_dut.tile_budget,
               u_dut.held_column);
    if (trace > 3 && u_dut.tile_capture_valid)
      $display("cycle %0d capture segment %0d half %0d", cycle, u_dut.tile_capture_segment,
               u_dut.tile_capture_half);
  end

  always @(posedge clk) begin
    if (trace > 2 && req_valid)
      $display("cycle %0d %s row %0d bank %b", cycle, req_write ? "write" : "read", req_row, req_bank);
  end

  always @(posedge clk) begin
    read_valid_pipe[0] <= req_valid && req_ready && !req_write;
    read_pipe[0]       <= cb_memory[req_row];
    read_valid_pipe[1] <= read_valid_pipe[0];
    read_pipe[1]       <= read_pipe[0];
    if (req_valid && req_ready && req_write)
      for (int bank = 0; bank < 3; bank++)
        if (req_bank[bank])
          cb_memory[req_row][128 * bank +: 128] <= req_data[128 * bank +: 128];
  end

  assign rd_valid = read_valid_pipe[1];
  assign rd_data  = read_pipe[1];

  // ==========================================================================
  // Circular-buffer half model
  // ==========================================================================

  logic [127:0] cbuf [256];
  int           words_written;
  int           first_word_cycle;
  int           last_word_cycle;
  logic         fill_complete;

  always @(posedge clk) begin
    word_ready <= fill_grant && ($urandom_range(99) >= 32'(stall_percent));
  end

  always @(posedge clk) begin
    if (word_valid && word_ready) begin
      cbuf[word_addr] <= word_data;
      if (words_written == 0)
        first_word_cycle = cycle;
      words_written = words_written + 1;
      if (word_last) begin
        last_word_cycle = cycle;
        fill_complete   = 1'b1;
      end
    end
  end

  int slot_frees;
  int slot_errors;

  always @(posedge clk) begin
    if (slot_free) begin
      slot_frees = slot_frees + 1;
      if (slot_index != job.slot)
        slot_errors = slot_errors + 1;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [143:0] job_words    [256];
  logic [383:0] slot_rows    [4096];
  logic [39:0]  meta_words   [256];
  logic [63:0]  expect_words [65536];
  logic [15:0]  case_count [1];
  logic [31:0]  cycle_record [256];

  // ==========================================================================
  // Run-list reader
  // ==========================================================================

  logic reading = 1'b0;
  int   read_errors;
  int   read_runs;
  int   read_position;
  int   read_length;
  int   read_offset;
  logic read_corrupt;
  logic read_last;

  always @(posedge clk)
    run_ready <= reading && ($urandom_range(99) >= 32'(stall_percent));

  always @(posedge clk) begin
    logic expected_bit;
    if (reading && run_valid && run_ready && !read_last) begin
      read_runs = read_runs + 1;
      if (run_length == 8'd0 || 32'(run_offset) + 32'(run_length) > 128)
        read_errors = read_errors + 1;
      for (int b = 0; b < int'(run_length) && read_position < read_length; b++) begin
        expected_bit = expect_words[read_offset + read_position / 64][read_position % 64];
        if (read_corrupt && read_position == 0)
          expected_bit = ~expected_bit;
        if (cbuf[run_addr][32'(run_offset) + b] !== expected_bit)
          read_errors = read_errors + 1;
        read_position = read_position + 1;
      end
      if (run_last != (read_position >= read_length))
        read_errors = read_errors + 1;
      read_last = run_last;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  task automatic run_case(input int index);
    int          e;
    int          offset;
    int          position;
    int          errors;
    int          runs;
    int          accept_cycle;
    int          timeout;
    logic        saw_last;
    logic [31:0] figures;
    logic [31:0] recorded;

    job    = enc_job_t'(job_words[index]);
    e      = int'(meta_words[index][15:0]);
    offset = int'(meta_words[index][39:16]);

    // Slot contents and stale data elsewhere
    for (int row = 0; row < 256; row++)
      cb_memory[row] = {12{$urandom()}};
    for (int row = 0; row < 16; row++)
      cb_memory[32 * job.slot + row] = slot_rows[16 * index + row];
    for (int word = 0; word < 256; word++)
      cbuf[word] = {4{$urandom()}};

    words_written  = 0;
    fill_complete  = 1'b0;
    slot_frees     = 0;
    slot_errors    = 0;

    // Job handshake
    @(posedge clk);
    job_request = 1'b1;
    do @(posedge clk); while (!(job_valid && job_ready));
    accept_cycle = cycle;
    job_request = 1'b0;

    // Reset in mid-job, then offer the block again with its slot restored
    if (index == reset_case) begin
      fill_grant <= 1'b1;
      repeat (reset_delay) @(posedge clk);
      rst <= 1'b1;
      fill_grant <= 1'b0;
      repeat (16) @(posedge clk);
      rst <= 1'b0;
      for (int row = 0; row < 32; row++)
        cb_memory[32 * job.slot + row] = (row < 16) ? slot_rows[16 * index + row] : {12{$urandom()}};
      words_written = 0;
      fill_complete = 1'b0;
      slot_frees    = 0;
      @(posedge clk);
      job_request = 1'b1;
      do @(posedge clk); while (!(job_valid && job_ready));
      accept_cycle = cycle;
      job_request = 1'b0;
    end

    // Grant the fill after a random wait. A long wait holds the systematic
    // columns, and with them the first encoder, until after the pass.
    repeat ($urandom_range(grant_wait)) @(posedge clk);
    fill_grant <= 1'b1;

    timeout = 0;
    while (!fill_complete && timeout < 40000) begin
      @(posedge clk);
      timeout++;
    end
    fill_grant <= 1'b0;
    while (busy && timeout < 40000) begin
      @(posedge clk);
      timeout++;
    end

    if (trace > 1)
      for (int word = 0; word < (int'(job.ncb) + 127) / 128; word++)
        $display("word %0d %032x", word, cbuf[word]);

    // Read E bits through the run list
    read_errors   = 0;
    read_runs     = 0;
    read_position = 0;
    read_length   = e;
    read_offset   = offset;
    read_corrupt  = (corrupt != 0 && index == 0);
    read_last     = 1'b0;
    @(posedge clk);
    run_start <= 1'b1;
    @(posedge clk);
    run_start <= 1'b0;
    reading   <= 1'b1;
    while (!read_last && timeout < 80000) begin
      @(posedge clk);
      timeout++;
    end
    reading <= 1'b0;
    errors   = read_errors;

    // The list ends with its last run
    repeat (2) @(posedge clk);
    if (u_runs.listing) begin
      $display("case %0d: run list still listing after its last run", index);
      errors++;
    end
    runs     = read_runs;
    position = read_position;
    saw_last = read_last;

    if (!fill_complete || !saw_last || position < e) begin
      $display("case %0d: timeout (fill %0d, runs %0d, bits %0d of %0d)",
               index, fill_complete, runs, position, e);
      errors++;
    end
    if (slot_frees != 1 || slot_errors != 0) begin
      $display("case %0d: %0d slot_free pulses, %0d for another slot", index, slot_frees,
               slot_errors);
      errors++;
    end

    // Cycle record: first and last word, in cycles after the job. A shift
    // moves case 0's record by one cycle, which the check must catch.
    figures = {16'(first_word_cycle - accept_cycle), 16'(last_word_cycle - accept_cycle)};
    if (cycles_write != 0)
      $display("cycles %08x", figures);
    if (cycles != "") begin
      recorded = cycle_record[index] + ((index == 0 && cycles_shift != 0) ? 32'd1 : 32'd0);
      if (figures !== recorded) begin
        $display("case %0d: first and last word %0d and %0d cycles after the job, record %0d and %0d",
                 index, figures[31:16], figures[15:0], recorded[31:16], recorded[15:0]);
        errors++;
      end
    end

    $display("case %0d K %0d F %0d Ncb %0d k0 %0d E %0d: %s, first word %0d, last word %0d cycles after the job, %0d runs, %0.1f bits per run, %0d errors",
             index, job.k, job.filler, job.ncb, job.k0, e, (errors == 0) ? "PASS" : "FAIL",
             first_word_cycle - accept_cycle, last_word_cycle - accept_cycle, runs,
             real'(e) / real'(runs), errors);
    if (errors == 0)
      passed++;
    else
      failed++;
  endtask

  initial begin
    string path;
    path = {vectors, "/count.hex"};
    $readmemh(path, case_count);
    path = {vectors, "/jobs.hex"};
    $readmemh(path, job_words);
    path = {vectors, "/rows.hex"};
    $readmemh(path, slot_rows);
    path = {vectors, "/meta.hex"};
    $readmemh(path, meta_words);
    path = {vectors, "/expect.hex"};
    $readmemh(path, expect_words);
    if (cycles != "")
      $readmemh(cycles, cycle_record);

    job       = '0;
    repeat (20) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    for (int index = 0; index < int'(case_count[0]); index++)
      run_case(index);

    if (refuse_percent != 0)
      $display("%0d request cycles refused", refused);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
