// ============================================================================
// turbo_cbuf_runs.sv -- read runs over the turbo circular-buffer layout
// ============================================================================

// The turbo engine writes only the valid bits of w, starting with the first
// valid bit at or after k0 and wrapping at Ncb, packed 128 to a word from
// word 0 bit 0. Reading E bits is therefore a walk over whole words from word
// 0 that restarts after the last, partly filled word. The first run comes
// about 50 cycles after start, once the valid bits below Ncb are counted.

module turbo_cbuf_runs
  import enc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  enc_job_t   job,
  output logic       run_valid,
  input  logic       run_ready,
  output logic [7:0] run_addr,
  output logic [6:0] run_offset,
  output logic [7:0] run_length,
  output logic       run_last
);

  // ==========================================================================
  // Valid-bit count
  // ==========================================================================

  logic        count_done;
  logic [14:0] valid_bits;

  turbo_cbuf_count u_count (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .k              (job.k),
    .filler         (job.filler),
    .ncb            (job.ncb),
    .k0             (job.k0),
    .done           (count_done),
    .nv             (valid_bits),
    .rank0          (),
    .start_position ()
  );

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  logic        counting;
  logic        listing;
  logic [15:0] remaining;
  logic [7:0]  last_word;
  logic [7:0]  last_length;
  logic [7:0]  word;
  logic        word_is_last;
  logic [7:0]  length;
  logic        final_run;
  logic        listing_step;

  // The length of the partial last word and the word-end flag come from
  // flops. Both outcomes of the final-run compare are formed beside the
  // length select to keep the remaining count to one subtraction.
  assign length       = word_is_last ? last_length : 8'd128;
  assign final_run    = word_is_last ? (remaining <= 16'(last_length))
                                     : (remaining <= 16'd128);
  assign listing_step = listing && (!run_valid || run_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      counting  <= 1'b0;
      listing   <= 1'b0;
      run_valid <= 1'b0;
      run_last  <= 1'b0;
    end else if (start) begin
      counting  <= 1'b1;
      listing   <= 1'b0;
      run_valid <= 1'b0;
    end else if (counting) begin
      if (count_done) begin
        counting  <= 1'b0;
        listing   <= 1'b1;
      end
    end else if (listing) begin
      if (!run_valid || run_ready) begin
        run_valid <= 1'b1;
        run_last  <= final_run;
        if (final_run)
          listing <= 1'b0;
      end
    end else if (run_ready) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= job.e;
      word      <= 8'd0;
    end else if (counting) begin
      last_word    <= 8'((valid_bits - 15'd1) >> 7);
      last_length  <= 8'(valid_bits[6:0] == 7'd0 ? 8'd128 : 8'(valid_bits[6:0]));
      word_is_last <= (valid_bits <= 15'd128);
    end else if (listing_step) begin
      run_addr     <= word;
      run_length   <= length;
      remaining    <= remaining - 16'(length);
      word         <= word_is_last ? 8'd0 : word + 8'd1;
      word_is_last <= word_is_last ? (last_word == 8'd0) : (word + 8'd1 == last_word);
    end
  end

  assign run_offset = 7'd0;

endmodule
