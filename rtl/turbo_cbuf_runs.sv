// ============================================================================
// turbo_cbuf_runs.sv -- read runs over the turbo circular-buffer layout
// ============================================================================

// The turbo engine stores the valid bits of w in read order, from the first
// valid bit at or after k0, in up to three segments that each start on a
// word boundary. Reading E bits is a walk over their words that restarts at
// word 0 after the last. A word is listed only once the engine has written
// it, which lets the read start while the engine is still filling the half.

module turbo_cbuf_runs (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] e,
  input  logic [23:0] segment_words,
  input  logic [23:0] segment_last,
  input  logic [7:0]  frontier,
  output logic        run_valid,
  input  logic        run_ready,
  output logic [7:0]  run_addr,
  output logic [6:0]  run_offset,
  output logic [7:0]  run_length,
  output logic        run_last
);

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic        listing;
  logic [1:0]  segment;
  logic [7:0]  index;
  logic [7:0]  word;
  logic [15:0] remaining;
  logic [7:0]  words_now;
  logic [7:0]  last_now;
  logic        segment_end;
  logic [7:0]  length;
  logic        final_run;
  logic        written;
  logic        step;

  assign words_now   = segment_words[8 * segment +: 8];
  assign last_now    = segment_last[8 * segment +: 8];
  assign segment_end = (index + 8'd1 == words_now);
  assign length      = segment_end ? last_now : 8'd128;
  assign final_run   = (remaining <= 16'(length));
  assign written     = (word < frontier);
  assign step        = listing && (!run_valid || run_ready) && written && words_now != 8'd0;

  // Next segment with words, or word 0 again after the last one
  logic [1:0] next_segment;
  logic       wrap;

  always_comb begin
    next_segment = 2'd0;
    wrap         = 1'b1;
    for (int s = 2; s >= 1; s--) begin
      if (32'(segment) < s && segment_words[8 * s +: 8] != 8'd0) begin
        next_segment = 2'(s);
        wrap         = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      listing   <= 1'b0;
      run_valid <= 1'b0;
      run_last  <= 1'b0;
    end else if (start) begin
      listing   <= 1'b1;
      run_valid <= 1'b0;
      run_last  <= 1'b0;
      segment   <= 2'd0;
      index     <= 8'd0;
      word      <= 8'd0;
      remaining <= e;
    end else begin
      if (listing && !run_valid && words_now == 8'd0) begin
        segment <= next_segment;
        index   <= 8'd0;
      end
      if (step) begin
        run_valid  <= 1'b1;
        run_addr   <= word;
        run_length <= length;
        run_last   <= final_run;
        remaining  <= remaining - 16'(length);
        if (final_run)
          listing <= 1'b0;
        if (segment_end) begin
          index   <= 8'd0;
          segment <= next_segment;
          word    <= wrap ? 8'd0 : word + 8'd1;
        end else begin
          index <= index + 8'd1;
          word  <= word + 8'd1;
        end
      end else if (run_ready) begin
        run_valid <= 1'b0;
      end
    end
  end

  assign run_offset = 7'd0;

endmodule
