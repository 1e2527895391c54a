// ============================================================================
// fe_tb.sv -- testbench of descriptor queue, front end, buffer and dispatch
// ============================================================================

module fe_tb;
  import enc_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_JOBS  = 1024;
  localparam int MAX_ROWS  = 16384;
  localparam int JOB_BITS  = $bits(enc_job_t);

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [63:0]         desc_memory  [MAX_WORDS];
  logic [64:0]         pld_memory   [MAX_BEATS];
  logic [JOB_BITS-1:0] job_memory   [MAX_JOBS];
  logic [383:0]        row_memory   [MAX_ROWS];
  logic [7:0]          row_counts   [MAX_JOBS];
  logic [3:0]          error_memory [256];
  logic [31:0]         counts       [8];

  string folder;
  int    seed;
  bit    fast;
  bit    trace;
  int    word_total;
  int    beat_total;
  int    job_total;
  int    error_total;
  int    misaligned_total;
  int    reset_words;
  int    reset_beats;
  int    failures;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL no +vectors folder");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    fast  = $test$plusargs("fast");
    trace = $test$plusargs("trace");
    $readmemh({folder, "/count.hex"}, counts);
    $readmemh({folder, "/desc.hex"}, desc_memory);
    $readmemh({folder, "/pld.hex"}, pld_memory);
    $readmemh({folder, "/jobs.hex"}, job_memory);
    $readmemh({folder, "/rows.hex"}, row_memory);
    $readmemh({folder, "/row_counts.hex"}, row_counts);
    $readmemh({folder, "/errors.hex"}, error_memory);
    word_total       = counts[0];
    beat_total       = counts[1];
    job_total        = counts[2];
    error_total      = counts[4];
    misaligned_total = counts[5];
    reset_words      = counts[6];
    reset_beats      = counts[7];
    failures         = 0;
    void'($urandom(seed));
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        dq_valid;
  logic        dq_ready;
  logic [63:0] dq_word0;
  logic [63:0] dq_word1;
  logic        dq_error_malformed;
  logic [5:0]  dq_level;

  desc_queue u_desc_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .dq_valid           (dq_valid),
    .dq_ready           (dq_ready),
    .dq_word0           (dq_word0),
    .dq_word1           (dq_word1),
    .dq_error_malformed (dq_error_malformed),
    .dq_level           (dq_level)
  );

  logic         pld_tvalid;
  logic [63:0]  pld_tdata;
  logic         pld_tlast;
  logic         pld_tready;
  logic         mask_commit_pending;
  logic         fe_polar_popped;
  logic         fe_wr_valid;
  logic         fe_wr_ready;
  logic [7:0]   fe_wr_row;
  logic [383:0] fe_wr_data;
  logic         fe_job_valid;
  logic         fe_job_ready;
  enc_job_t     fe_job;
  logic [2:0]   slot_free;
  logic [2:0]   slot_index [3];
  logic         fe_tb_dropped;
  logic [2:0]   fe_error;
  logic         fe_busy;

  front_end u_front_end (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .pld_tvalid          (pld_tvalid),
    .pld_tdata           (pld_tdata),
    .pld_tlast           (pld_tlast),
    .pld_tready          (pld_tready),
    .dq_valid            (dq_valid),
    .dq_ready            (dq_ready),
    .dq_word0            (dq_word0),
    .dq_word1            (dq_word1),
    .mask_commit_pending (mask_commit_pending),
    .fe_polar_popped     (fe_polar_popped),
    .fe_wr_valid         (fe_wr_valid),
    .fe_wr_ready         (fe_wr_ready),
    .fe_wr_row           (fe_wr_row),
    .fe_wr_data          (fe_wr_data),
    .job_valid           (fe_job_valid),
    .job_ready           (fe_job_ready),
    .job                 (fe_job),
    .ldpc_slot_free      (slot_free[0]),
    .ldpc_slot_index     (slot_index[0]),
    .turbo_slot_free     (slot_free[1]),
    .turbo_slot_index    (slot_index[1]),
    .polar_slot_free     (slot_free[2]),
    .polar_slot_index    (slot_index[2]),
    .fe_tb_dropped       (fe_tb_dropped),
    .fe_error            (fe_error),
    .fe_busy             (fe_busy)
  );

  // Engine ports of the buffer, index = family
  logic         request_valid [3];
  logic         request_ready [3];
  logic [7:0]   request_row   [3];
  logic         read_valid    [3];
  logic [383:0] read_data;

  cb_buffer u_cb_buffer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_ready     (fe_wr_ready),
    .fe_wr_row       (fe_wr_row),
    .fe_wr_data      (fe_wr_data),
    .turbo_req_valid (request_valid[1]),
    .turbo_req_ready (request_ready[1]),
    .turbo_req_yield (1'b1),
    .turbo_req_write (1'b0),
    .turbo_req_row   (request_row[1]),
    .turbo_req_data  ('0),
    .ldpc_req_valid  (request_valid[0]),
    .ldpc_req_ready  (request_ready[0]),
    .ldpc_req_write  (1'b0),
    .ldpc_req_row    (request_row[0]),
    .ldpc_req_data   ('0),
    .polar_req_valid (request_valid[2]),
    .polar_req_ready (request_ready[2]),
    .polar_req_write (1'b0),
    .polar_req_row   (request_row[2]),
    .polar_req_data  ('0),
    .turbo_rd_valid  (read_valid[1]),
    .ldpc_rd_valid   (read_valid[0]),
    .polar_rd_valid  (read_valid[2]),
    .rd_data         (read_data)
  );

  enc_job_t dispatch_job;
  enc_job_t rm_job;
  logic     engine_job_valid [3];
  logic     engine_job_ready [3];
  logic     rm_job_valid;
  logic     rm_job_ready;

  job_dispatch u_job_dispatch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .job_valid       (fe_job_valid),
    .job_ready       (fe_job_ready),
    .job             (fe_job),
    .dispatch_job    (dispatch_job),
    .ldpc_job_valid  (engine_job_valid[0]),
    .ldpc_job_ready  (engine_job_ready[0]),
    .turbo_job_valid (engine_job_valid[1]),
    .turbo_job_ready (engine_job_ready[1]),
    .polar_job_valid (engine_job_valid[2]),
    .polar_job_ready (engine_job_ready[2]),
    .rm_job_valid    (rm_job_valid),
    .rm_job_ready    (rm_job_ready),
    .rm_job          (rm_job),
    .busy            ()
  );

  // ==========================================================================
  // Sources
  // ==========================================================================

  int  word_index;
  int  beat_index;
  int  word_limit;
  int  beat_limit;
  int  cycle;
  bit  checking;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (desc_valid && desc_ready)
      word_index <= word_index + 1;
    if (pld_tvalid && pld_tready)
      beat_index <= beat_index + 1;
  end

  // Valid is held until taken, and a new transfer is offered at random
  always @(posedge clk) begin
    if (!desc_valid || desc_ready) begin
      desc_valid <= (word_index + int'(desc_valid && desc_ready) < word_limit) &&
                    (fast || $urandom_range(0, 3) != 0);
      desc_data  <= desc_memory[word_index + int'(desc_valid && desc_ready)];
    end
    if (!pld_tvalid || pld_tready) begin
      pld_tvalid <= (beat_index + int'(pld_tvalid && pld_tready) < beat_limit) &&
                    (fast || $urandom_range(0, 7) != 0);
      {pld_tlast, pld_tdata} <= pld_memory[beat_index + int'(pld_tvalid && pld_tready)];
    end
  end

  // Mask commits come and go in bursts
  int pending_timer;

  always @(posedge clk) begin
    if (pending_timer == 0) begin
      mask_commit_pending <= !fast && ($urandom_range(0, 1) == 0);
      pending_timer       <= $urandom_range(1, 24);
    end else begin
      pending_timer <= pending_timer - 1;
    end
  end

  // ==========================================================================
  // Engines and checks
  // ==========================================================================

  // One process keeps all bench state with blocking updates. It samples the
  // design outputs as they were before the edge and drives with <=.
  typedef struct {
    int slot;
    int due;
  } held_t;

  logic [383:0] shadow       [256];
  logic         shadow_valid [256];
  logic         slot_owned   [8];
  int           slot_rows    [8];
  held_t        held_ldpc    [$];
  held_t        held_turbo   [$];
  held_t        held_polar   [$];
  logic [383:0] reads_ldpc   [$];
  logic [383:0] reads_turbo  [$];
  logic [383:0] reads_polar  [$];
  enc_job_t     pending_jobs [$];

  int job_index;
  int row_base;
  int tb_jobs;
  int previous_release;
  int error_index;
  int misaligned;
  int polar_pops;
  int polar_jobs;

  task automatic engine(input int f, ref held_t held [$], ref logic [383:0] reads [$]);
    // Accept a job and hold its slot for a while
    if (engine_job_valid[f] && engine_job_ready[f]) begin
      held_t entry;
      entry.slot = int'(dispatch_job.slot);
      entry.due  = cycle + (fast ? 2 : $urandom_range(2, 160));
      held.push_back(entry);
    end

    // Read data returns two cycles after the accepted read
    if (read_valid[f]) begin
      if (reads.size() == 0)
        fail($sformatf("family %0d: read data without a read", f));
      else if (read_data !== reads.pop_front())
        fail($sformatf("family %0d: read data differs", f));
    end
    if (request_valid[f] && request_ready[f])
      reads.push_back(shadow[request_row[f]]);

    // Free the oldest slot when its time has come
    slot_free[f] <= 1'b0;
    if (held.size() != 0 && held[0].due <= cycle) begin
      slot_free[f]  <= 1'b1;
      slot_index[f] <= 3'(held[0].slot);
      slot_owned[held[0].slot] = 1'b0;
      for (int j = 0; j < 32; j++)
        shadow_valid[held[0].slot * 32 + j] = 1'b0;
      void'(held.pop_front());
    end

    // Read a row of the newest held slot now and then
    if (!request_valid[f] || request_ready[f]) begin
      request_valid[f] <= 1'b0;
      if (held.size() > 1 && !fast && $urandom_range(0, 2) == 0) begin
        int slot;
        slot = held[held.size() - 1].slot;
        request_valid[f] <= 1'b1;
        request_row[f]   <= 8'(slot * 32 + $urandom_range(0, slot_rows[slot] - 1));
      end
    end

    engine_job_ready[f] <= fast || ($urandom_range(0, 2) != 0);
  endtask

  always @(posedge clk) begin
    if (!rst && !checking) begin
      if (fe_job_valid && fe_job_ready)
        pending_jobs.push_back(fe_job);
      if (rm_job_valid && rm_job_ready && pending_jobs.size() != 0)
        void'(pending_jobs.pop_front());
      rm_job_ready <= ($urandom_range(0, 3) != 0);
      engine(0, held_ldpc, reads_ldpc);
      engine(1, held_turbo, reads_turbo);
      engine(2, held_polar, reads_polar);
    end
    if (!rst && checking) begin

      // Buffer writes
      if (fe_wr_valid && fe_wr_ready) begin
        if (slot_owned[fe_wr_row[7:5]])
          fail($sformatf("write to row %0d of a slot held by an engine", fe_wr_row));
        shadow[fe_wr_row]       = fe_wr_data;
        shadow_valid[fe_wr_row] = 1'b1;
      end

      // Jobs against the model, and the rows they will read
      if (fe_job_valid && fe_job_ready) begin
        if (job_index >= job_total) begin
          fail("job beyond the expected list");
        end else begin
          if (fe_job !== enc_job_t'(job_memory[job_index]))
            fail($sformatf("job %0d: got %h expected %h", job_index, fe_job,
                           job_memory[job_index]));
          for (int j = 0; j < int'(row_counts[job_index]); j++) begin
            int row;
            row = int'(fe_job.slot) * 32 + j;
            if (!shadow_valid[row] || shadow[row] !== row_memory[row_base + j])
              fail($sformatf("job %0d row %0d: buffer %h expected %h", job_index, j,
                             shadow[row], row_memory[row_base + j]));
          end
          slot_rows[fe_job.slot] = int'(row_counts[job_index]);
          row_base               = row_base + int'(row_counts[job_index]);
        end
        if (trace)
          $display("job %0d family %0d block size %0d at cycle %0d after %0d beats", job_index,
                   fe_job.family, fe_job.k, cycle, beat_index);
        // With engines that never wait, a transport block of more than
        // eight code blocks releases its jobs from code block 8 on as each
        // block is written, never in a burst with the job before
        tb_jobs = fe_job.first_cb ? 1 : tb_jobs + 1;
        if (fast && tb_jobs > 8 && cycle - previous_release < 8)
          fail($sformatf("job %0d: code block %0d released %0d cycles after the one before",
                         job_index, tb_jobs - 1, cycle - previous_release));
        previous_release = cycle;

        slot_owned[fe_job.slot] = 1'b1;
        job_index               = job_index + 1;
        if (fe_job.family == FAMILY_POLAR)
          polar_jobs = polar_jobs + 1;
        pending_jobs.push_back(fe_job);
      end

      // Engine and rate matcher take each job together
      for (int f = 0; f < 3; f++) begin
        if ((engine_job_valid[f] && engine_job_ready[f]) !=
            (rm_job_valid && rm_job_ready && int'(rm_job.family) == f))
          fail($sformatf("family %0d: engine and rate matcher transfers differ", f));
      end
      if (rm_job_valid && rm_job_ready) begin
        if (pending_jobs.size() == 0)
          fail("dispatch without a job");
        else if (rm_job !== pending_jobs.pop_front())
          fail("dispatch out of order");
      end
      rm_job_ready <= fast || ($urandom_range(0, 3) != 0);

      engine(0, held_ldpc, reads_ldpc);
      engine(1, held_turbo, reads_turbo);
      engine(2, held_polar, reads_polar);

      // Drops and descriptor errors
      if (fe_tb_dropped) begin
        if (error_index >= error_total)
          fail("unexpected drop");
        else if (fe_error !== 3'(error_memory[error_index]))
          fail($sformatf("drop %0d: error %b expected %b", error_index, fe_error,
                         error_memory[error_index]));
        error_index = error_index + 1;
      end
      if (dq_error_malformed)
        misaligned = misaligned + 1;

      // Polar descriptors wait for mask commits
      if (dq_valid && dq_ready && dq_word0[2:1] == FAMILY_POLAR && mask_commit_pending)
        fail("polar descriptor popped during a mask commit");
      if (fe_polar_popped)
        polar_pops = polar_pops + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic apply_reset(input int cycles);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  initial begin
    desc_valid     = 1'b0;
    pld_tvalid     = 1'b0;
    checking       = 1'b0;
    word_index     = 0;
    beat_index     = 0;
    cycle          = 0;
    pending_timer  = 0;
    job_index      = 0;
    row_base       = 0;
    tb_jobs        = 0;
    previous_release = 0;
    error_index    = 0;
    misaligned     = 0;
    polar_pops     = 0;
    polar_jobs     = 0;
    rm_job_ready = 1'b0;
    for (int f = 0; f < 3; f++) begin
      request_valid[f]    = 1'b0;
      slot_free[f]        = 1'b0;
      engine_job_ready[f] = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      slot_owned[s] = 1'b0;
      slot_rows[s]  = 1;
    end
    for (int r = 0; r < 256; r++)
      shadow_valid[r] = 1'b0;

    word_limit = reset_words;
    beat_limit = reset_beats;
    apply_reset(16);

    // Traffic cut by a reset, none of it checked
    if (reset_words != 0 || reset_beats != 0) begin
      wait (word_index == reset_words && beat_index == reset_beats);
      repeat (20) @(posedge clk);
      rst <= 1'b1;
      @(posedge clk);
      held_ldpc.delete();
      held_turbo.delete();
      held_polar.delete();
      reads_ldpc.delete();
      reads_turbo.delete();
      reads_polar.delete();
      pending_jobs.delete();
      for (int s = 0; s < 8; s++)
        slot_owned[s] = 1'b0;
      for (int r = 0; r < 256; r++)
        shadow_valid[r] = 1'b0;
      apply_reset(16);
    end
    word_limit = word_total;
    beat_limit = beat_total;
    checking   = 1'b1;

    fork
      begin
        wait (word_index == word_total && beat_index == beat_total &&
              job_index == job_total && error_index == error_total);
        repeat (400) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        fail("watchdog: the run did not finish");
      end
    join_any

    if (fe_busy)
      fail("front end still busy");
    if (job_index != job_total)
      fail($sformatf("%0d jobs of %0d", job_index, job_total));
    if (error_index != error_total)
      fail($sformatf("%0d drops of %0d", error_index, error_total));
    if (misaligned != misaligned_total)
      fail($sformatf("%0d descriptor words dropped, expected %0d", misaligned,
                     misaligned_total));
    if (polar_pops != polar_jobs)
      fail($sformatf("%0d polar pops for %0d polar jobs", polar_pops, polar_jobs));

    $display("%0d jobs, %0d drops, %0d cycles", job_index, error_index, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
