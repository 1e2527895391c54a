// ============================================================================
// ldpc_engine_tb.sv -- unit testbench of the LDPC engine
// ============================================================================

`timescale 1ns/1ps

module ldpc_engine_tb;

  import enc_pkg::*;

  parameter int ROW_UNITS = 2;

  localparam int MAX_JOBS     = 128;
  localparam int INFO_LINES   = 22;
  localparam int EXPECT_LINES = 66;
  localparam int READ_LATENCY = 2;

  // ==========================================================================
  // Settings
  // ==========================================================================

  string       vectors;
  string       name;
  int          stalls;
  int          seed;
  int          limit;
  int          job_count;

  logic [63:0]  job_words   [MAX_JOBS];
  logic [383:0] info_lines  [MAX_JOBS*INFO_LINES];
  logic [383:0] expect_lines[MAX_JOBS*EXPECT_LINES];
  logic [31:0]  count_word  [1];

  // ==========================================================================
  // Clock, reset and the engine
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  logic         job_valid;
  logic         job_ready;
  enc_job_t     job;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [7:0]   req_row;
  logic [383:0] req_data;
  logic         rd_valid;
  logic [383:0] rd_data;
  logic         fill_grant;
  logic [1:0]   fill_family;
  logic         col_valid;
  logic         col_ready;
  logic [383:0] col_data;
  logic [8:0]   col_bits;
  logic         col_last;
  logic         slot_free;
  logic [2:0]   slot_index;
  logic         busy;

  ldpc_engine #(
    .ROW_UNITS (ROW_UNITS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job         (job),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_row     (req_row),
    .req_data    (req_data),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .fill_grant  (fill_grant),
    .fill_family (fill_family),
    .col_valid   (col_valid),
    .col_ready   (col_ready),
    .col_data    (col_data),
    .col_bits    (col_bits),
    .col_last    (col_last),
    .slot_free   (slot_free),
    .slot_index  (slot_index),
    .busy        (busy)
  );

  // ==========================================================================
  // Job fields
  // ==========================================================================

  function automatic logic job_bg(input int index);
    return job_words[index][0];
  endfunction

  function automatic int job_ils(input int index);
    return int'(job_words[index][6:4]);
  endfunction

  function automatic int job_zc(input int index);
    return int'(job_words[index][16:8]);
  endfunction

  function automatic int job_kb(input int index);
    return int'(job_words[index][24:20]);
  endfunction

  function automatic int job_ncb(input int index);
    return int'(job_words[index][42:28]);
  endfunction

  function automatic int job_columns(input int index);
    return int'(job_words[index][51:44]);
  endfunction

  function automatic int job_kg(input int index);
    return job_bg(index) ? 10 : 22;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s: %s (time %0t)", name, message, $time);
    end
  endtask

  // ==========================================================================
  // Code-block buffer model
  // ==========================================================================

  logic [383:0] buffer [256];
  logic [3:0]   parity_written [8];
  logic         read_pipe_valid [READ_LATENCY];
  logic [383:0] read_pipe_data  [READ_LATENCY];
  logic         port_stall;
  int           active_job;
  int           front_job;
  int           front_row;
  int           front_pace;
  int           row_pace;
  logic         front_valid;
  logic [7:0]   front_row_address;
  logic         front_accept;
  int           ready_time [MAX_JOBS];
  int           freed;
  longint       cycle;

  assign req_ready = !port_stall;

  always_ff @(posedge clk) begin
    port_stall <= (stalls != 0) && ($urandom % 100 < 25);
  end

  // Reads return two cycles after acceptance, with noise when idle
  always_ff @(posedge clk) begin
    read_pipe_valid[0] <= req_valid && req_ready && !req_write;
    read_pipe_data[0]  <= buffer[req_row];
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe_valid[stage] <= read_pipe_valid[stage-1];
      read_pipe_data[stage]  <= read_pipe_data[stage-1];
    end
  end

  assign rd_valid = read_pipe_valid[READ_LATENCY-1];
  assign rd_data  = rd_valid ? read_pipe_data[READ_LATENCY-1] : {12{$urandom}};

  // Engine accesses
  // The next job may start in the cycle that frees the slot of the last one.
  int current_job;
  int slot;
  int offset;
  int kg;

  assign current_job = active_job + (slot_free ? 1 : 0);
  assign slot        = int'(req_row[7:5]);
  assign offset      = int'(req_row[4:0]);
  assign kg          = job_kg(current_job);

  always_ff @(posedge clk) begin
    if (!rst && req_valid && req_ready) begin
      if (current_job >= job_count || slot != current_job % 8) begin
        fail($sformatf("access to row %0d outside the slot of job %0d", req_row, current_job));
      end else if (req_write) begin
        if (offset < kg || offset >= kg + 4) begin
          fail($sformatf("write to row offset %0d", offset));
        end
        if ((req_data & ~((384'd1 << job_zc(current_job)) - 384'd1)) != '0) begin
          fail($sformatf("write-back of row offset %0d has bits above Zc", offset));
        end
        buffer[req_row] <= req_data;
        parity_written[slot][(offset - kg) % 4] <= 1'b1;
      end else if (offset >= job_kb(current_job) && offset < kg) begin
        fail($sformatf("read of zero column %0d", offset));
      end else if (offset >= kg + 4) begin
        fail($sformatf("read of row offset %0d", offset));
      end else if (offset >= kg && !parity_written[slot][offset - kg]) begin
        fail($sformatf("read of parity column %0d before its write-back", offset));
      end
    end
  end

  // Front-end writes of the following blocks
  // Rows arrive one per row_pace cycles and lose the port to the engine.
  assign front_valid       = (front_job < job_count) && (front_pace == 0) && (front_job < freed + 8) &&
                             (front_job <= active_job + 7);
  assign front_row_address = 8'((front_job % 8) * 32 + front_row);
  assign front_accept      = front_valid && !port_stall && !req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_job  <= 0;
      front_row  <= 0;
      front_pace <= row_pace;
    end else begin
      if (front_pace != 0) begin
        front_pace <= front_pace - 1;
      end
      if (front_accept) begin
        buffer[front_row_address] <= info_lines[front_job * INFO_LINES + front_row];
        front_pace <= row_pace;
        // Stale rows of the slot stay behind as noise
        if (front_row == 0) begin
          for (int row = 0; row < 32; row++) begin
            if (row >= job_kb(front_job)) begin
              buffer[(front_job % 8) * 32 + row] <= {12{$urandom}};
            end
          end
          parity_written[front_job % 8] <= '0;
        end
        if (front_row == job_kb(front_job) - 1) begin
          ready_time[front_job] <= int'(cycle) + 3;
          front_job <= front_job + 1;
          front_row <= 0;
        end else begin
          front_row <= front_row + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Job offer
  // ==========================================================================

  int          offered;
  longint      accept_time [MAX_JOBS];

  always_comb begin
    job        = '0;
    job.family = FAMILY_LDPC;
    job.slot   = 3'(offered % 8);
    job.bg     = job_bg(offered);
    job.ils    = 3'(job_ils(offered));
    job.zc     = 9'(job_zc(offered));
    job.kb     = 5'(job_kb(offered));
    job.k      = 14'(job_kg(offered) * job_zc(offered));
    job.ncb    = 15'(job_ncb(offered));
  end

  assign job_valid = !rst && (offered < job_count) && (offered < front_job) && (int'(cycle) >= ready_time[offered]);

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 0;
    end else if (job_valid && job_ready) begin
      accept_time[offered] <= cycle;
      offered              <= offered + 1;
    end
  end

  // ==========================================================================
  // Rate-matcher model
  // ==========================================================================

  // One 128-bit slice a cycle while the column is offered, and the column is
  // taken with its last slice
  int   slice_index;
  logic sink_stall;
  int   received_job;
  int   received_column;

  assign col_ready = col_valid && !sink_stall && (slice_index == (int'(col_bits) - 1) / 128);

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_index <= 0;
      sink_stall  <= 1'b0;
      fill_grant  <= 1'b1;
      fill_family <= FAMILY_LDPC;
    end else begin
      if (col_valid && !sink_stall) begin
        slice_index <= col_ready ? 0 : slice_index + 1;
      end
      sink_stall <= (stalls != 0) && ($urandom % 100 < 30);
      if (stalls != 0 && $urandom % 100 < 3) begin
        fill_grant  <= !fill_grant;
        fill_family <= 2'($urandom % 3);
      end else if (stalls == 0 || !fill_grant) begin
        fill_family <= FAMILY_LDPC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && col_valid && (!fill_grant || fill_family != FAMILY_LDPC)) begin
      fail("column offered without a grant");
    end
    if (!rst && col_valid && col_ready) begin
      if (received_job >= job_count) begin
        fail("column after the last job");
      end else begin
        if (col_data !== expect_lines[received_job * EXPECT_LINES + received_column]) begin
          fail($sformatf("job %0d column %0d differs from the model", received_job, received_column + 2));
        end
        if (int'(col_bits) != job_zc(received_job)) begin
          fail($sformatf("job %0d column %0d has col_bits %0d", received_job, received_column + 2, col_bits));
        end
        if (col_last != (received_column == job_columns(received_job) - 1)) begin
          fail($sformatf("job %0d column %0d has col_last %0b", received_job, received_column + 2, col_last));
        end
      end
      if (received_column == job_columns(received_job) - 1) begin
        received_job    <= received_job + 1;
        received_column <= 0;
      end else begin
        received_column <= received_column + 1;
      end
    end
  end

  // The column FIFO has one input lane per row unit, so a single column and
  // row sums must never arrive in the same cycle
  always_ff @(posedge clk) begin
    if (!rst && dut.u_column_fifo.single_push && (dut.u_column_fifo.row_push != 2'd0)) begin
      fail("single column and row sums pushed to the column FIFO in one cycle");
    end
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      freed      <= 0;
      active_job <= 0;
    end else if (slot_free) begin
      if (int'(slot_index) != freed % 8) begin
        fail($sformatf("slot_free for slot %0d, expected %0d", slot_index, freed % 8));
      end
      freed      <= freed + 1;
      active_job <= active_job + 1;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/ldpc/vectors/sizes";
    if (!$value$plusargs("name=%s", name)) name = vectors;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("limit=%d", limit)) limit = 0;
    if (!$value$plusargs("pace=%d", row_pace)) row_pace = 5;
    void'($urandom(seed));

    $readmemh({vectors, "/count.hex"}, count_word);
    job_count = int'(count_word[0]);
    $readmemh({vectors, "/jobs.hex"}, job_words, 0, job_count - 1);
    $readmemh({vectors, "/info.hex"}, info_lines, 0, job_count * INFO_LINES - 1);
    $readmemh({vectors, "/expect.hex"}, expect_lines, 0, job_count * EXPECT_LINES - 1);

    for (int row = 0; row < 256; row++) begin
      buffer[row] = {12{$urandom}};
    end
    for (int index = 0; index < MAX_JOBS; index++) begin
      ready_time[index] = 0;
    end
    for (int slot = 0; slot < 8; slot++) begin
      parity_written[slot] = '0;
    end
    cycle           = 0;
    received_job    = 0;
    received_column = 0;

    repeat (16) @(posedge clk);
    rst <= 1'b0;

    fork
      wait (received_job == job_count && freed == job_count);
      begin
        repeat (job_count * 4000 + 2000) @(posedge clk);
        fail($sformatf("timeout with %0d of %0d jobs received", received_job, job_count));
      end
    join_any

    repeat (20) @(posedge clk);
    if (busy) begin
      fail("engine busy after the last job");
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Cycle figures
  // ==========================================================================

  task automatic report();
    longint interval;
    longint largest;
    longint total;
    largest = 0;
    total   = 0;
    for (int index = 1; index < job_count; index++) begin
      interval = accept_time[index] - accept_time[index-1];
      total   += interval;
      if (interval > largest) begin
        largest = interval;
      end
    end
    if (job_count > 1) begin
      $display("CYCLES %s units %0d: largest interval %0d, mean %0d over %0d blocks",
               name, ROW_UNITS, largest, total / (job_count - 1), job_count - 1);
    end
    if (limit != 0 && largest > limit) begin
      fail($sformatf("largest interval %0d exceeds %0d cycles", largest, limit));
    end
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
    end
  endtask

endmodule
