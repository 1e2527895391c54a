// ============================================================================
// rm_tb.sv -- rate-matcher unit testbench against model vectors
// ============================================================================

`timescale 1ns/1ps

module rm_tb;

  import enc_pkg::*;

  localparam int MAX_JOBS    = 1024;
  localparam int MAX_COLUMNS = 65536;
  localparam int MAX_WORDS   = 8192;
  localparam int MAX_BEATS   = 131072;
  localparam int RESET_TIME  = 6;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  string vectors;
  int    ready_percent = 100;
  int    fill_percent  = 100;
  int    job_percent   = 100;
  int    seed          = 1;
  int    reset_at      = 0;
  int    timeout       = 400000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rm_job_valid;
  logic         rm_job_ready;
  enc_job_t     rm_job;
  logic         fill_grant;
  logic [1:0]   fill_family;
  logic         col_valid;
  logic         col_ready;
  logic [383:0] col_data;
  logic [8:0]   col_bits;
  logic         col_last;
  logic         word_valid;
  logic         word_ready;
  logic [7:0]   word_addr;
  logic [127:0] word_data;
  logic         word_last;
  logic [23:0]  turbo_segment_words;
  logic [23:0]  turbo_segment_last;
  logic [7:0]   turbo_frontier;
  logic         turbo_stream_ready;
  logic         rm_valid;
  logic         rm_ready;
  logic [63:0]  rm_data;
  logic         rm_last;
  logic         cb_done;
  logic         tb_done;
  logic         busy;

  rate_matcher dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .rm_job_valid (rm_job_valid),
    .rm_job_ready (rm_job_ready),
    .rm_job       (rm_job),
    .fill_grant   (fill_grant),
    .fill_family  (fill_family),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_data     (col_data),
    .col_bits     (col_bits),
    .col_last     (col_last),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .word_last    (word_last),
    .turbo_segment_words (turbo_segment_words),
    .turbo_segment_last  (turbo_segment_last),
    .turbo_frontier      (turbo_frontier),
    .turbo_stream_ready  (turbo_stream_ready),
    .rm_valid     (rm_valid),
    .rm_ready     (rm_ready),
    .rm_data      (rm_data),
    .rm_last      (rm_last),
    .cb_done      (cb_done),
    .tb_done      (tb_done),
    .busy         (busy)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [$bits(enc_job_t)-1:0] jobs    [MAX_JOBS];
  logic [393:0]                columns [MAX_COLUMNS];
  logic [136:0]                words   [MAX_WORDS];
  logic [63:0]                 layouts [MAX_JOBS];
  logic [65:0]                 beats   [MAX_BEATS];
  logic [31:0]                 counts  [5];

  int job_count;
  int column_count;
  int beat_count;
  int tb_count;
  int word_count;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      $fatal(1, "missing +vectors");
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("fill=%d", fill_percent));
    void'($value$plusargs("jobs=%d", job_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("timeout=%d", timeout));
    void'($urandom(seed));

    $readmemh({vectors, "/count.hex"}, counts);
    job_count    = int'(counts[0]);
    column_count = int'(counts[1]);
    beat_count   = int'(counts[2]);
    tb_count     = int'(counts[3]);
    word_count   = int'(counts[4]);
    $readmemh({vectors, "/jobs.hex"}, jobs, 0, job_count - 1);
    if (column_count > 0)
      $readmemh({vectors, "/cols.hex"}, columns, 0, column_count - 1);
    if (word_count > 0)
      $readmemh({vectors, "/words.hex"}, words, 0, word_count - 1);
    $readmemh({vectors, "/out.hex"}, beats, 0, beat_count - 1);
    $readmemh({vectors, "/layouts.hex"}, layouts, 0, job_count - 1);
  end

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // A reset in mid-traffic restarts the whole case from its first job
  int clock_count = 0;

  always @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (clock_count == 8 || (reset_at > 0 && clock_count == reset_at + RESET_TIME))
      rst <= 1'b0;
    else if (reset_at > 0 && clock_count == reset_at)
      rst <= 1'b1;
  end

  // ==========================================================================
  // Job, column and word sources
  // ==========================================================================

  int       job_index;
  int       column_index;
  int       word_index;
  int       fill_index;
  int       errors = 0;
  enc_job_t fill_job;

  assign rm_job    = enc_job_t'(jobs[job_index]);
  assign fill_job  = enc_job_t'(jobs[fill_index]);
  assign col_data  = columns[column_index][383:0];
  assign col_bits  = columns[column_index][392:384];
  assign col_last  = columns[column_index][393];
  assign word_data = words[word_index][127:0];
  assign word_addr = words[word_index][135:128];
  assign word_last = words[word_index][136];

  // The layout and frontier of the turbo block being filled, as the engine
  // gives them. Words come in layout order, so the frontier is the count
  // taken so far.
  assign turbo_segment_words = layouts[fill_index][23:0];
  assign turbo_segment_last  = layouts[fill_index][47:24];
  assign turbo_frontier      = 8'(word_index - int'(layouts[fill_index][63:48]));
  assign turbo_stream_ready  = turbo_frontier >= 8'd12 || turbo_frontier == 8'(layouts[fill_index][7:0]
                               + layouts[fill_index][15:8] + layouts[fill_index][23:16]);

  always @(posedge clk) begin
    if (rst) begin
      job_index    <= 0;
      column_index <= 0;
      word_index   <= 0;
      fill_index   <= 0;
      rm_job_valid <= 1'b0;
      col_valid    <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      if (rm_job_valid && rm_job_ready)
        job_index <= job_index + 1;
      if (!rm_job_valid || rm_job_ready)
        rm_job_valid <= (job_index + int'(rm_job_valid && rm_job_ready) < job_count) && chance(job_percent);

      // Columns of LDPC and polar blocks
      if (col_valid && col_ready) begin
        column_index <= column_index + 1;
        if (col_last)
          fill_index <= fill_index + 1;
      end
      if (!col_valid || col_ready)
        col_valid <= fill_grant && fill_family != FAMILY_TURBO &&
                     (column_index + int'(col_valid && col_ready) < column_count) &&
                     !(col_valid && col_ready && col_last) && chance(fill_percent);

      // Words of turbo blocks
      if (word_valid && word_ready) begin
        word_index <= word_index + 1;
        if (word_last)
          fill_index <= fill_index + 1;
      end
      if (!word_valid || word_ready)
        word_valid <= fill_grant && fill_family == FAMILY_TURBO &&
                      (word_index + int'(word_valid && word_ready) < word_count) &&
                      !(word_valid && word_ready && word_last) && chance(fill_percent);

      // The granted family must be that of the next job to fill
      if (fill_grant && fill_index < job_count && fill_family != fill_job.family) begin
        errors <= errors + 1;
        $display("ERROR fill_family %0d for job %0d", fill_family, fill_index);
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int beat_index;
  int bubbles;
  int cb_pulses;
  int tb_pulses;
  int cycles;

  always @(posedge clk) begin
    if (rst) begin
      rm_ready   <= 1'b0;
      beat_index <= 0;
      bubbles    <= 0;
      cb_pulses  <= 0;
      tb_pulses  <= 0;
      cycles     <= 0;
    end else begin
      cycles   <= cycles + 1;
      rm_ready <= chance(ready_percent);

      if (rm_valid && rm_ready) begin
        if (beat_index >= beat_count) begin
          errors <= errors + 1;
          $display("ERROR extra beat %016x", rm_data);
        end else if ({rm_last, rm_data} != beats[beat_index][64:0]) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("ERROR beat %0d: got %b %016x, expected %b %016x", beat_index,
                     rm_last, rm_data, beats[beat_index][64], beats[beat_index][63:0]);
        end
        beat_index <= beat_index + 1;
      end

      // Bit 65 of a beat marks a gap before it as a bubble
      if (rm_ready && !rm_valid && beat_index < beat_count && beats[beat_index][65]) begin
        bubbles <= bubbles + 1;
        $display("bubble before beat %0d", beat_index);
      end

      cb_pulses <= cb_pulses + int'(cb_done);
      tb_pulses <= tb_pulses + int'(tb_done);
    end
  end

  // ==========================================================================
  // End of test
  // ==========================================================================

  initial begin
    wait (clock_count > reset_at + RESET_TIME + 1);
    while (beat_index < beat_count && cycles < timeout)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (cycles >= timeout) begin
      errors = errors + 1;
      $display("ERROR timeout after %0d beats of %0d", beat_index, beat_count);
    end
    if (cb_pulses != job_count) begin
      errors = errors + 1;
      $display("ERROR cb_done pulses %0d, expected %0d", cb_pulses, job_count);
    end
    if (tb_pulses != tb_count) begin
      errors = errors + 1;
      $display("ERROR tb_done pulses %0d, expected %0d", tb_pulses, tb_count);
    end
    if (busy) begin
      errors = errors + 1;
      $display("ERROR busy after the last beat");
    end

    $display("beats %0d, cycles %0d, bubbles %0d", beat_index, cycles, bubbles);
    if (errors == 0 && bubbles == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
