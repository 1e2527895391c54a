// ============================================================================
// turbo_engine.sv -- LTE turbo encoder with eight QPP windows
// ============================================================================

module turbo_engine
  import enc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  enc_job_t     job,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [7:0]   req_row,
  output logic [383:0] req_data,
  input  logic         rd_valid,
  input  logic [383:0] rd_data,

  input  logic         fill_grant,
  input  logic [1:0]   fill_family,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         word_last,

  output logic         slot_free,
  output logic [2:0]   slot_index,
  output logic         busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Inter-column permutation, TS 36.212 Table 5.1.4-1
  localparam logic [4:0] PERMUTATION [32] = '{
    5'd0,  5'd16, 5'd8,  5'd24, 5'd4,  5'd20, 5'd12, 5'd28,
    5'd2,  5'd18, 5'd10, 5'd26, 5'd6,  5'd22, 5'd14, 5'd30,
    5'd1,  5'd17, 5'd9,  5'd25, 5'd5,  5'd21, 5'd13, 5'd29,
    5'd3,  5'd19, 5'd11, 5'd27, 5'd7,  5'd23, 5'd15, 5'd31
  };

  localparam int WINDOWS      = 8;
  localparam int CHUNK_STRIDE = 26;
  localparam int GATHER_DEPTH = 8;

  // ==========================================================================
  // Phases
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LOAD,
    ENCODE,
    MOVE,
    PARITY,
    DRAIN
  } phase_t;

  phase_t phase;
  logic   engine_clk;

  // The synchronous reset is ORed into the enable so that a closed gate can
  // never hold off the reset of the datapath.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | busy | job_valid),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ==========================================================================
  // Job parameters
  // ==========================================================================

  logic [13:0] k;
  logic [13:0] k_plus2;
  logic [13:0] k_plus3;
  logic [13:0] k_plus4;
  logic [13:0] filler_plus1;
  logic [9:0]  window_length;
  logic [5:0]  filler;
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [15:0] e_bits;
  logic [2:0]  slot;
  logic [7:0]  rows;
  logic [14:0] columns_size;
  logic [4:0]  dummies;
  logic [2:0]  length_mod7;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      slot <= 3'd0;
    end else if (job_valid && job_ready) begin
      k             <= job.k;
      k_plus2       <= job.k + 14'd2;
      k_plus3       <= job.k + 14'd3;
      k_plus4       <= job.k + 14'd4;
      filler_plus1  <= 14'(job.filler) + 14'd1;
      window_length <= 10'(job.k >> 3);
      filler        <= job.filler;
      ncb           <= job.ncb;
      k0            <= job.k0;
      e_bits        <= job.e;
      slot          <= job.slot;
    end
  end

  assign rows         = 8'((k + 14'd35) >> 5);
  assign columns_size = {2'b0, rows, 5'b0};
  assign dummies      = 5'(columns_size - 15'(k) - 15'd4);

  // L mod 7 from the octal digits of L, since 8 = 1 mod 7
  logic [4:0] octal_sum;

  assign octal_sum   = 5'(window_length[2:0]) + 5'(window_length[5:3])
                     + 5'(window_length[8:6]) + 5'(window_length[9]);
  assign length_mod7 = (octal_sum >= 5'd21) ? 3'(octal_sum - 5'd21)
                     : (octal_sum >= 5'd14) ? 3'(octal_sum - 5'd14)
                     : (octal_sum >= 5'd7)  ? 3'(octal_sum - 5'd7)
                     : 3'(octal_sum);

  // ==========================================================================
  // Constituent encoder functions
  // ==========================================================================

  // State bit 0 is the newest register, feedback 1 + D^2 + D^3 and parity
  // 1 + D + D^3 (TS 36.212 section 5.1.3.2.1)
  function automatic logic [2:0] rsc_next(input logic [2:0] state, input logic bit_in);
    return {state[1], state[0], bit_in ^ state[1] ^ state[2]};
  endfunction

  function automatic logic rsc_parity(input logic [2:0] state, input logic bit_in);
    return bit_in ^ state[0] ^ state[1];
  endfunction

  // Zero-input state after n steps
  function automatic logic [2:0] zero_steps(input logic [2:0] state, input logic [2:0] steps);
    logic [2:0] result;
    result = state;
    for (int i = 0; i < 7; i++) begin
      if (3'(i) < steps)
        result = rsc_next(result, 1'b0);
    end
    return result;
  endfunction

  // Zero-input parity over one state period
  function automatic logic [6:0] zero_response(input logic [2:0] state);
    logic [2:0] current;
    logic [6:0] result;
    current = state;
    for (int i = 0; i < 7; i++) begin
      result[i] = rsc_parity(current, 1'b0);
      current   = rsc_next(current, 1'b0);
    end
    return result;
  endfunction

  // Trellis termination, TS 36.212 section 5.1.3.2.2: {parity, systematic}
  function automatic logic [5:0] terminate(input logic [2:0] state);
    logic [2:0] current;
    logic [2:0] systematic;
    logic [2:0] parity;
    logic       tail;
    current = state;
    for (int i = 0; i < 3; i++) begin
      tail          = current[1] ^ current[2];
      systematic[i] = tail;
      parity[i]     = rsc_parity(current, tail);
      current       = rsc_next(current, tail);
    end
    return {parity, systematic};
  endfunction

  // ==========================================================================
  // QPP parameters
  // ==========================================================================

  logic [9:0]  f1;
  logic [9:0]  f2;

  turbo_qpp_rom u_qpp_rom (
    .k  (k),
    .f1 (f1),
    .f2 (f2)
  );

  // Step g and its increment 2 f2, held as quotient and remainder of L so
  // that the eight window addresses share one remainder (contention-free).
  logic [10:0] step_rest;
  logic [3:0]  step_quotient;
  logic [10:0] slope_rest;
  logic [3:0]  slope_quotient;
  logic        divide_loaded;
  logic        divide_done;

  always_ff @(posedge engine_clk) begin
    if (phase == IDLE) begin
      divide_loaded <= 1'b0;
      divide_done   <= 1'b0;
    end else if (phase == SETUP && !divide_loaded) begin
      divide_loaded  <= 1'b1;
      step_rest      <= 11'(f1) + 11'(f2);
      step_quotient  <= 4'd0;
      slope_rest     <= {f2, 1'b0};
      slope_quotient <= 4'd0;
    end else if (phase == SETUP && !divide_done) begin
      if (step_rest >= 11'(window_length)) begin
        step_rest     <= step_rest - 11'(window_length);
        step_quotient <= step_quotient + 4'd1;
      end
      if (slope_rest >= 11'(window_length)) begin
        slope_rest     <= slope_rest - 11'(window_length);
        slope_quotient <= slope_quotient + 4'd1;
      end
      if (step_rest < 11'(window_length) && slope_rest < 11'(window_length))
        divide_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Circular-buffer counts
  // ==========================================================================

  logic        count_start;
  logic        count_done;
  logic [14:0] valid_bits;
  logic [14:0] start_rank;
  logic [14:0] start_position;
  logic        window;

  turbo_cbuf_count u_count (
    .clk            (engine_clk),
    .rst            (rst),
    .start          (count_start),
    .k              (k),
    .filler         (filler),
    .ncb            (ncb),
    .k0             (k0),
    .done           (count_done),
    .nv             (valid_bits),
    .rank0          (start_rank),
    .start_position (start_position)
  );

  // When E bits from k0 stay clear of the wrap at Ncb, only they are written
  always_ff @(posedge engine_clk) begin
    window <= (17'(start_rank) + 17'(e_bits) <= 17'(valid_bits));
  end

  // ==========================================================================
  // Ping-pong buffers
  // ==========================================================================

  // One code block is held as follows while it is encoded.
  //
  //   ping-pong 0, row n        c in window-major order, bit 8j+w holds
  //                             c[wL+4n+j], so one read serves all windows
  //   ping-pong 1, row 26w+i    zero-state second parity of window w, chunk i
  //                             holding t = 32(i-1)+4w to 32i+4w-1
  //   slot rows 0 to 15         c from the front end, later the corrected
  //                             second parity z'
  //   slot rows 16 to 31        first parity shifted by one, bit x = z[x-1]
  //
  // The first parity is encoded serially from c in the slot, the second by
  // the eight windows. Both parities end up in natural order in the slot, and
  // the shift puts z[x-1] beside its partner z'[x] of the same interleaver
  // row. A 384-bit slot row then gives twelve rows of any sub-block
  // interleaver column, which the column gather turns into circular-buffer
  // words (see turbo_packer).

  logic        input_ce;
  logic        input_we;
  logic [7:0]  input_addr;
  logic [31:0] input_wdata;
  logic [31:0] input_rdata;
  logic        parity_ce;
  logic        parity_we;
  logic [7:0]  parity_addr;
  logic [31:0] parity_wdata;
  logic [31:0] parity_rdata;

  sram_pingpong u_pingpong_0 (
    .clk   (clk),
    .ce    (input_ce),
    .we    (input_we),
    .addr  (input_addr),
    .wdata (input_wdata),
    .rdata (input_rdata)
  );

  sram_pingpong u_pingpong_1 (
    .clk   (clk),
    .ce    (parity_ce),
    .we    (parity_we),
    .addr  (parity_addr),
    .wdata (parity_wdata),
    .rdata (parity_rdata)
  );

  // ==========================================================================
  // Loader: code-block rows to window-major ping-pong rows
  // ==========================================================================

  // A batch covers offsets 32b..32b+31 of every window. Each window's 32 bits
  // need one slot row, or two where they cross a row boundary.
  logic [3:0]  window_row [WINDOWS];
  logic [8:0]  window_bit [WINDOWS];
  logic [3:0]  setup_window;
  logic [3:0]  setup_row;
  logic [9:0]  setup_bit;
  logic        setup_done;

  // Two segment buffers: one is filled from the slot while the other is
  // written to the ping-pong buffer.
  logic [4:0]  load_batch;
  logic [4:0]  load_batches;
  logic [2:0]  load_window;
  logic        load_part;
  logic        load_reading;
  logic [4:0]  load_issued   [2];
  logic [4:0]  load_returned [2];
  logic        load_issued_all [2];
  logic        load_full     [2];
  logic [4:0]  load_write_batch;
  logic [2:0]  load_write_row;
  logic        load_writing;
  logic [31:0] segment [2][WINDOWS];
  logic        load_done;

  logic        load_buffer;
  logic        load_write_buffer;
  logic        load_second;
  logic [8:0]  load_bit_now;
  logic        load_request;
  logic        load_advance;

  assign load_batches      = 5'((window_length + 10'd31) >> 5);
  assign load_buffer       = load_batch[0];
  assign load_write_buffer = load_write_batch[0];
  assign load_bit_now      = window_bit[load_window];
  assign load_second       = (load_bit_now > 9'd352);
  assign load_writing      = (phase == LOAD) && load_full[load_write_buffer];
  assign load_request      = (phase == LOAD) && load_reading && !load_full[load_buffer]
                             && !load_issued_all[load_buffer];
  assign load_advance      = load_request && req_ready && (!load_second || load_part)
                             && load_window == 3'd7;

  // Window start positions in the slot, w L = 384 row + bit
  logic [10:0] setup_sum;

  assign setup_sum = 11'(setup_bit) + 11'(window_length);

  always_ff @(posedge engine_clk) begin
    if (phase == IDLE) begin
      setup_window <= 4'd0;
      setup_row    <= 4'd0;
      setup_bit    <= 10'd0;
      setup_done   <= 1'b0;
    end else if (phase == SETUP && !setup_done) begin
      window_row[setup_window[2:0]] <= setup_row;
      window_bit[setup_window[2:0]] <= setup_bit[8:0];
      setup_window                  <= setup_window + 4'd1;
      if (setup_window == 4'd7)
        setup_done <= 1'b1;
      if (setup_sum >= 11'd768) begin
        setup_row <= setup_row + 4'd2;
        setup_bit <= 10'(setup_sum - 11'd768);
      end else if (setup_sum >= 11'd384) begin
        setup_row <= setup_row + 4'd1;
        setup_bit <= 10'(setup_sum - 11'd384);
      end else begin
        setup_bit <= 10'(setup_sum);
      end
    end else if (load_advance) begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (window_bit[w] >= 9'd352) begin
          window_row[w] <= window_row[w] + 4'd1;
          window_bit[w] <= 9'(window_bit[w] + 9'd32 - 9'd384);
        end else begin
          window_bit[w] <= window_bit[w] + 9'd32;
        end
      end
    end
  end

  // Read side
  always_ff @(posedge engine_clk) begin
    if (phase != LOAD) begin
      load_batch   <= 5'd0;
      load_window  <= 3'd0;
      load_part    <= 1'b0;
      load_reading <= 1'b1;
    end else if (load_request && req_ready) begin
      if (load_second && !load_part) begin
        load_part <= 1'b1;
      end else begin
        load_part   <= 1'b0;
        load_window <= load_window + 3'd1;
        if (load_window == 3'd7) begin
          load_batch <= load_batch + 5'd1;
          if (load_batch + 5'd1 == load_batches)
            load_reading <= 1'b0;
        end
      end
    end
  end

  // Read return tags, exactly two cycles after an accepted read
  logic        load_tag_valid  [2];
  logic        load_tag_buffer [2];
  logic [2:0]  load_tag_window [2];
  logic        load_tag_part   [2];
  logic [8:0]  load_tag_bit    [2];
  logic [31:0] load_low;
  logic [31:0] load_high;

  always_ff @(posedge engine_clk) begin
    load_tag_valid[0]  <= load_request && req_ready;
    load_tag_buffer[0] <= load_buffer;
    load_tag_window[0] <= load_window;
    load_tag_part[0]   <= load_part;
    load_tag_bit[0]    <= load_bit_now;
    load_tag_valid[1]  <= load_tag_valid[0];
    load_tag_buffer[1] <= load_tag_buffer[0];
    load_tag_window[1] <= load_tag_window[0];
    load_tag_part[1]   <= load_tag_part[0];
    load_tag_bit[1]    <= load_tag_bit[0];
  end

  assign load_low  = 32'(rd_data >> load_tag_bit[1]);
  assign load_high = rd_data[31:0] << (9'd384 - load_tag_bit[1]);

  always_ff @(posedge engine_clk) begin
    if (load_tag_valid[1] && rd_valid && phase == LOAD) begin
      if (load_tag_part[1])
        segment[load_tag_buffer[1]][load_tag_window[1]] <=
          segment[load_tag_buffer[1]][load_tag_window[1]] | load_high;
      else
        segment[load_tag_buffer[1]][load_tag_window[1]] <= load_low;
    end
  end

  // Buffer bookkeeping and write side
  always_ff @(posedge engine_clk) begin
    if (phase != LOAD) begin
      for (int i = 0; i < 2; i++) begin
        load_issued[i]     <= 5'd0;
        load_returned[i]   <= 5'd0;
        load_issued_all[i] <= 1'b0;
        load_full[i]       <= 1'b0;
      end
      load_write_batch <= 5'd0;
      load_write_row   <= 3'd0;
      load_done        <= 1'b0;
    end else begin
      if (load_request && req_ready) begin
        load_issued[load_buffer] <= load_issued[load_buffer] + 5'd1;
        if (load_advance)
          load_issued_all[load_buffer] <= 1'b1;
      end
      if (load_tag_valid[1] && rd_valid)
        load_returned[load_tag_buffer[1]] <= load_returned[load_tag_buffer[1]] + 5'd1;
      for (int i = 0; i < 2; i++) begin
        if (load_issued_all[i] && !load_full[i] && load_returned[i] == load_issued[i])
          load_full[i] <= 1'b1;
      end
      if (load_writing) begin
        load_write_row <= load_write_row + 3'd1;
        if (load_write_row == 3'd7) begin
          load_full[load_write_buffer]       <= 1'b0;
          load_issued_all[load_write_buffer] <= 1'b0;
          load_issued[load_write_buffer]     <= 5'd0;
          load_returned[load_write_buffer]   <= 5'd0;
          load_write_batch                   <= load_write_batch + 5'd1;
          if (load_write_batch + 5'd1 == load_batches)
            load_done <= 1'b1;
        end
      end
    end
  end

  // Row n of the batch, bit 8j+w = window w offset 4n+j
  logic [31:0] load_row_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int w = 0; w < WINDOWS; w++)
        load_row_data[8 * j + w] = segment[load_write_buffer][w][{load_write_row, 2'(j)}];
    end
  end

  // ==========================================================================
  // Window pass: second constituent encoder over eight QPP windows
  // ==========================================================================

  logic [9:0]  address_rest;
  logic [2:0]  address_window [WINDOWS];
  logic [9:0]  step_window_rest;
  logic [2:0]  step_window [WINDOWS];
  logic [9:0]  pass_time;
  logic        pass_issue;
  logic        pass_started;
  logic        pass_issue_done;

  logic [10:0] rest_sum;
  logic        rest_carry;
  logic [10:0] step_sum;
  logic        step_carry;

  assign rest_sum   = 11'(address_rest) + 11'(step_window_rest);
  assign rest_carry = (rest_sum >= 11'(window_length));
  assign step_sum   = 11'(step_window_rest) + slope_rest;
  assign step_carry = (step_sum >= 11'(window_length));
  assign pass_issue = (phase == ENCODE) && pass_started && !pass_issue_done;

  always_ff @(posedge engine_clk) begin
    if (phase == LOAD) begin
      pass_started     <= 1'b0;
      pass_issue_done  <= 1'b0;
      pass_time        <= 10'd0;
      address_rest     <= 10'd0;
      step_window_rest <= 10'(step_rest);
      for (int w = 0; w < WINDOWS; w++) begin
        address_window[w] <= 3'(10'(f1) * 10'(w) + 10'(f2) * 10'(w * w) * window_length);
        step_window[w]    <= 3'(step_quotient + 4'(2 * 10'(f2) * 10'(w)));
      end
    end else if (phase == ENCODE && !pass_started) begin
      pass_started <= 1'b1;
    end else if (pass_issue) begin
      pass_time        <= pass_time + 10'd1;
      address_rest     <= rest_carry ? 10'(rest_sum - 11'(window_length)) : 10'(rest_sum);
      step_window_rest <= step_carry ? 10'(step_sum - 11'(window_length)) : 10'(step_sum);
      for (int w = 0; w < WINDOWS; w++) begin
        address_window[w] <= address_window[w] + step_window[w] + 3'(rest_carry);
        step_window[w]    <= step_window[w] + 3'(slope_quotient) + 3'(step_carry);
      end
      if (pass_time == window_length - 10'd1)
        pass_issue_done <= 1'b1;
    end
  end

  // Pipeline to the read data
  logic        pass_valid     [2];
  logic [1:0]  pass_lane      [2];
  logic [2:0]  pass_source    [2][WINDOWS];
  logic        pass_last      [2];

  always_ff @(posedge engine_clk) begin
    pass_valid[0]  <= pass_issue;
    pass_lane[0]   <= address_rest[1:0];
    pass_source[0] <= address_window;
    pass_last[0]   <= pass_issue && (pass_time == window_length - 10'd1);
    pass_valid[1]  <= pass_valid[0];
    pass_lane[1]   <= pass_lane[0];
    pass_source[1] <= pass_source[0];
    pass_last[1]   <= pass_last[0];
  end

  // Window encoders and parity chunks
  logic [2:0]  window_state [WINDOWS];
  logic [4:0]  chunk_bit    [WINDOWS];
  logic [4:0]  chunk_index  [WINDOWS];
  logic [31:0] chunk        [WINDOWS];
  logic [7:0]  pass_slice;
  logic        chunk_write;
  logic [2:0]  chunk_window;
  logic [31:0] chunk_data;
  logic        pass_flushing;
  logic [3:0]  flush_window;
  logic        pass_done;
  logic        chain_running;
  logic [3:0]  chain_window;
  logic [2:0]  chain_state;
  logic [2:0]  start_state [WINDOWS];
  logic [2:0]  second_end;

  logic        source_bit [WINDOWS];
  logic        parity_bit [WINDOWS];

  assign pass_slice = input_rdata[8 * pass_lane[1] +: 8];

  always_comb begin
    chunk_write  = 1'b0;
    chunk_window = 3'd0;
    chunk_data   = 32'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      source_bit[w] = pass_slice[pass_source[1][w]];
      parity_bit[w] = rsc_parity(window_state[w], source_bit[w]);
      if (pass_valid[1] && !pass_last[1] && chunk_bit[w] == 5'd31) begin
        chunk_write  = 1'b1;
        chunk_window = 3'(w);
        chunk_data   = {parity_bit[w], chunk[w][30:0]};
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (phase == LOAD) begin
      for (int w = 0; w < WINDOWS; w++) begin
        window_state[w] <= 3'd0;
        chunk_bit[w]    <= 5'(32 - 4 * w);
        chunk_index[w]  <= (w == 0) ? 5'd1 : 5'd0;
        chunk[w]        <= 32'd0;
      end
      pass_flushing <= 1'b0;
      flush_window  <= 4'd0;
      pass_done     <= 1'b0;
      chain_running <= 1'b0;
      chain_window  <= 4'd0;
      chain_state   <= 3'd0;
    end else if (phase == ENCODE) begin
      if (pass_valid[1]) begin
        for (int w = 0; w < WINDOWS; w++) begin
          window_state[w] <= rsc_next(window_state[w], source_bit[w]);
          chunk_bit[w]    <= chunk_bit[w] + 5'd1;
          if (chunk_write && chunk_window == 3'(w)) begin
            chunk[w]       <= 32'd0;
            chunk_index[w] <= chunk_index[w] + 5'd1;
          end else begin
            chunk[w] <= chunk[w] | (32'(parity_bit[w]) << chunk_bit[w]);
          end
        end
        if (pass_last[1])
          pass_flushing <= 1'b1;
      end

      // Last partial chunk of every window
      if (pass_flushing) begin
        flush_window <= flush_window + 4'd1;
        if (flush_window == 4'd7) begin
          pass_flushing <= 1'b0;
          chain_running <= 1'b1;
        end
      end

      // True start states from the zero-state end states
      if (chain_running) begin
        start_state[chain_window[2:0]] <= chain_state;
        chain_state  <= zero_steps(chain_state, length_mod7) ^ window_state[chain_window[2:0]];
        chain_window <= chain_window + 4'd1;
        if (chain_window == 4'd7) begin
          chain_running <= 1'b0;
          pass_done     <= 1'b1;
        end
      end
    end
  end

  assign second_end = chain_state;

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  // Holds the slot row of the serial encoder during the pass and assembles
  // the corrected second-parity rows afterwards.
  logic [383:0] row_buffer;
  logic         row_load;
  logic         row_step;
  logic [3:0]   row_chunk;
  logic [31:0]  row_chunk_data;

  always_ff @(posedge engine_clk) begin
    if (row_load)
      row_buffer <= rd_data;
    else if (row_step)
      row_buffer[32 * row_chunk +: 32] <= row_chunk_data;
  end

  // ==========================================================================
  // First constituent encoder, serial over the slot rows
  // ==========================================================================

  typedef enum logic [2:0] {
    FIRST_IDLE,
    FIRST_READ,
    FIRST_WAIT,
    FIRST_STEP,
    FIRST_WRITE,
    FIRST_DONE
  } first_t;

  first_t      first_phase;
  logic [3:0]  first_row;
  logic [3:0]  first_chunk;
  logic [2:0]  first_state;
  logic        first_carry;
  logic [2:0]  first_end;
  logic        first_last_parity;
  logic [31:0] first_parity;
  logic [2:0]  first_after [32];
  logic        first_final_chunk;
  logic [4:0]  first_final_bit;

  // The column gather shares the port, so the read is recognised by its tag
  logic        first_request;
  logic [1:0]  first_tag;
  logic        first_returned;

  assign first_request  = (phase == ENCODE)
                          && (first_phase == FIRST_READ || first_phase == FIRST_WRITE);
  assign first_returned = first_tag[1] && rd_valid;

  always_ff @(posedge engine_clk) begin
    first_tag <= {first_tag[0], (phase == ENCODE) && first_phase == FIRST_READ && req_ready};
  end

  turbo_rsc_block u_first_block (
    .state_in    (first_state),
    .bits        (row_buffer[32 * first_chunk +: 32]),
    .parity      (first_parity),
    .state_after (first_after)
  );

  assign first_final_bit   = 5'(k - 14'd1);

  always_comb begin
    logic [13:0] chunk_start;
    chunk_start       = 14'(first_row) * 14'd384 + 14'(first_chunk) * 14'd32;
    first_final_chunk = (k - 14'd1 >= chunk_start) && (k - 14'd1 < chunk_start + 14'd32);
  end

  always_ff @(posedge engine_clk) begin
    if (phase == LOAD) begin
      first_phase <= FIRST_IDLE;
      first_row   <= 4'd0;
      first_chunk <= 4'd0;
      first_state <= 3'd0;
      first_carry <= 1'b0;
    end else if (phase == ENCODE) begin
      case (first_phase)
        FIRST_IDLE: first_phase <= FIRST_READ;
        FIRST_READ: begin
          if (req_ready)
            first_phase <= FIRST_WAIT;
        end
        FIRST_WAIT: begin
          if (first_returned) begin
            first_chunk <= 4'd0;
            first_phase <= FIRST_STEP;
          end
        end
        FIRST_STEP: begin
          first_carry <= first_parity[31];
          first_state <= first_after[31];
          if (first_final_chunk) begin
            first_end         <= first_after[first_final_bit];
            first_last_parity <= first_parity[first_final_bit];
          end
          first_chunk <= first_chunk + 4'd1;
          if (first_chunk == 4'd11)
            first_phase <= FIRST_WRITE;
        end
        FIRST_WRITE: begin
          if (req_ready) begin
            first_row <= first_row + 4'd1;
            if ((14'(first_row) + 14'd1) * 14'd384 >= k)
              first_phase <= FIRST_DONE;
            else
              first_phase <= FIRST_READ;
          end
        end
        default: first_phase <= first_phase;
      endcase
    end else if (phase == IDLE) begin
      first_phase <= FIRST_IDLE;
    end
  end

  // ==========================================================================
  // Tail bits, TS 36.212 section 5.1.3.2.2
  // ==========================================================================

  logic [5:0]  first_tail;
  logic [5:0]  second_tail;
  logic [3:0]  tail_systematic;
  logic [3:0]  tail_first;
  logic [3:0]  tail_second;

  assign first_tail      = terminate(first_end);
  assign second_tail     = terminate(second_end);
  assign tail_systematic = {second_tail[4], second_tail[0], first_tail[4], first_tail[0]};
  assign tail_first      = {second_tail[2], second_tail[3], first_tail[2], first_tail[3]};
  assign tail_second     = {second_tail[5], second_tail[1], first_tail[5], first_tail[1]};

  // ==========================================================================
  // Parity move: zero-state chunks to corrected natural rows
  // ==========================================================================

  logic [2:0]  move_window;
  logic [4:0]  move_chunk;
  logic        move_issue_done;
  logic [1:0]  move_in_flight;
  logic [10:0] move_start;
  logic [2:0]  move_mod7;
  logic [5:0]  move_low;
  logic [5:0]  move_high;
  logic        move_issue;
  logic [159:0] move_buffer;
  logic [7:0]   move_fill;
  logic        move_push;
  logic [3:0]  move_slot;
  logic [3:0]  move_row_index;
  logic        move_row_full;
  logic        move_done;
  logic        move_final;

  // Chunk i of window w starts at t = 32(i-1)+4w, as 11-bit signed
  assign move_start = 11'(32 * move_chunk) - 11'd32 + 11'(4 * move_window);
  assign move_low   = move_start[10] ? 6'(11'd0 - move_start) : 6'd0;
  assign move_high  = (11'(window_length) - move_start >= 11'd32) ? 6'd32
                    : 6'(11'(window_length) - move_start);
  // Issue while the buffer can take every chunk in flight, even when the
  // row write is held off
  assign move_issue = (phase == MOVE) && !move_issue_done
                      && (9'(move_fill) + 9'(move_in_flight) * 9'd32 + 9'd32 <= 9'd128);

  // Read tags
  logic        move_tag_valid [2];
  logic [2:0]  move_tag_window[2];
  logic [5:0]  move_tag_low   [2];
  logic [5:0]  move_tag_count [2];
  logic [2:0]  move_tag_mod7  [2];
  logic        move_tag_last  [2];

  always_ff @(posedge engine_clk) begin
    move_tag_valid[0]  <= move_issue;
    move_tag_window[0] <= move_window;
    move_tag_low[0]    <= move_low;
    move_tag_count[0]  <= (move_start[10] || 11'(window_length) > move_start)
                          ? 6'(move_high - move_low) : 6'd0;
    move_tag_mod7[0]   <= move_mod7;
    move_tag_last[0]   <= move_window == 3'd7 && 11'(window_length) - move_start <= 11'd32;
    move_tag_valid[1]  <= move_tag_valid[0];
    move_tag_window[1] <= move_tag_window[0];
    move_tag_low[1]    <= move_tag_low[0];
    move_tag_count[1]  <= move_tag_count[0];
    move_tag_mod7[1]   <= move_tag_mod7[0];
    move_tag_last[1]   <= move_tag_last[0];
  end

  // Correction by the zero-input response of the true start state
  logic [6:0]  move_pattern;
  logic [6:0]  move_rotated;
  logic [31:0] move_correction;
  logic [31:0] move_corrected;
  logic [31:0] move_aligned;

  assign move_pattern = zero_response(start_state[move_tag_window[1]]);

  always_comb begin
    for (int i = 0; i < 7; i++)
      move_rotated[i] = move_pattern[(32'(move_tag_mod7[1]) + 32'(i)) % 7];
    for (int p = 0; p < 32; p++)
      move_correction[p] = move_rotated[p % 7];
  end

  assign move_corrected = parity_rdata ^ move_correction;
  assign move_aligned   = (move_corrected >> move_tag_low[1])
                          & ((32'(1) << move_tag_count[1]) - 32'(1) | {32{move_tag_count[1][5]}});

  assign move_row_full = (move_slot == 4'd12);
  assign move_push     = (phase == MOVE) && !move_row_full
                         && (move_fill >= 8'd32 || (move_final && move_fill != 8'd0));

  always_ff @(posedge engine_clk) begin
    if (phase != MOVE) begin
      move_window     <= 3'd0;
      move_chunk      <= 5'd0;
      move_issue_done <= 1'b0;
      move_in_flight  <= 2'd0;
      move_mod7       <= 3'd3;
      move_buffer     <= 160'd0;
      move_fill       <= 8'd0;
      move_slot       <= 4'd0;
      move_row_index  <= 4'd0;
      move_done       <= 1'b0;
      move_final      <= 1'b0;
    end else begin

      // Reads, one chunk at a time per window
      case ({move_issue, move_tag_valid[1]})
        2'b10: move_in_flight <= move_in_flight + 2'd1;
        2'b01: move_in_flight <= move_in_flight - 2'd1;
        default: move_in_flight <= move_in_flight;
      endcase
      if (move_issue) begin
        if (11'(window_length) - move_start <= 11'd32) begin
          move_chunk  <= 5'd0;
          move_window <= move_window + 3'd1;
          move_mod7   <= 3'((32'(move_window) * 4 + 4 + 3) % 7);
          if (move_window == 3'd7)
            move_issue_done <= 1'b1;
        end else begin
          move_chunk <= move_chunk + 5'd1;
          move_mod7  <= (move_mod7 >= 3'd3) ? move_mod7 - 3'd3 : move_mod7 + 3'd4;
        end
      end

      // Append corrected bits, then move whole 32-bit slots into the row
      begin
        logic [159:0] buffer_next;
        logic [7:0]   fill_next;
        buffer_next = move_buffer;
        fill_next   = move_fill;
        if (move_tag_valid[1]) begin
          buffer_next = buffer_next | (160'(move_aligned) << move_fill);
          fill_next   = fill_next + 8'(move_tag_count[1]);
          if (move_tag_last[1])
            move_final <= 1'b1;
        end
        if (move_push) begin
          move_slot   <= move_slot + 4'd1;
          buffer_next = buffer_next >> 32;
          fill_next   = (fill_next >= 8'd32) ? fill_next - 8'd32 : 8'd0;
        end
        move_buffer <= buffer_next;
        move_fill   <= fill_next;
      end

      // Row write
      if ((move_row_full || (move_final && move_fill == 8'd0 && move_slot != 4'd0
                             && move_in_flight == 2'd0)) && req_ready) begin
        move_slot      <= 4'd0;
        move_row_index <= move_row_index + 4'd1;
        if (move_final && move_fill == 8'd0)
          move_done <= 1'b1;
      end
      if (move_final && move_fill == 8'd0 && move_slot == 4'd0 && move_in_flight == 2'd0)
        move_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Column gather
  // ==========================================================================

  // Items run column by column over the slot rows. A systematic item reads
  // row m of c and gives twelve bits, a parity item reads rows 16+m and m and
  // gives twelve interlaced pairs. Items past the stored rows carry only tail
  // bits and read nothing.
  logic        packer_start;
  logic        pack_satisfied;
  logic        gather_parity;
  logic [4:0]  gather_column;
  logic [4:0]  gather_row;
  logic [14:0] gather_column_start;
  logic        gather_second;
  logic        gather_issue_done;
  logic        gather_issue;
  logic        gather_reads;
  logic [5:0]  gather_p;
  logic [4:0]  gather_offset;
  logic        gather_skip;
  logic [13:0] gather_base;
  logic [4:0]  gather_credit;

  assign gather_p      = 6'(PERMUTATION[gather_column]) + 6'(gather_parity);
  assign gather_offset = 5'(gather_p - 6'(dummies));
  assign gather_skip   = (gather_p < 6'(dummies));
  assign gather_base   = 14'(gather_row) * 14'd384;
  assign gather_reads  = (gather_base < k);

  typedef struct packed {
    logic        parity;
    logic        reads;
    logic        last;
    logic [4:0]  offset;
    logic        skip;
    logic [13:0] base;
    logic [7:0]  row_base;
    logic [14:0] column_start;
  } item_t;

  item_t       item_queue [GATHER_DEPTH];
  logic [2:0]  item_head;
  logic [2:0]  item_tail;
  logic [3:0]  item_count;
  logic        item_push;
  logic        item_pop;
  item_t       item_new;
  item_t       item_now;

  logic [11:0] return_queue [8];
  logic [2:0]  return_head;
  logic [2:0]  return_tail;
  logic [3:0]  return_count;

  logic        gather_last_item;
  logic        gather_row_last;

  assign gather_row_last  = (gather_base + 14'd384 > k_plus4);
  assign gather_last_item = gather_parity && gather_column == 5'd31 && gather_row_last;

  // The systematic gather runs beside the window pass, and the serial encoder
  // keeps priority on the port. An item holding a tail bit waits for the end
  // state it depends on, except that with a window the two tail bits of the
  // second encoder go to the packer as holes and are patched after the pass.
  logic        systematic_started;
  logic        systematic_done;
  logic        gather_active;
  logic        gather_hold;
  logic [4:0]  gather_column_p;

  assign gather_column_p = PERMUTATION[gather_column];
  assign gather_active   = (systematic_started && !systematic_done) || (phase == PARITY);
  assign gather_hold     = first_request
                           || (!gather_parity && gather_row_last && gather_column_p >= 5'd28
                               && (gather_column_p[1] ? !pass_done && !window
                                                      : first_phase != FIRST_DONE));

  // Columns wholly before k0 are passed over when only E bits are written,
  // and issue stops once the packer has them all
  logic        gather_stop;
  logic        gather_pass_over;
  logic [14:0] gather_column_end;

  assign gather_stop       = pack_satisfied && !packer_start;
  assign gather_column_end = gather_parity ? columns_size + {gather_column_start[13:0], 1'b0}
                                             + {6'b0, rows, 1'b0}
                                           : gather_column_start + 15'(rows);
  assign gather_pass_over  = window && gather_row == 5'd0 && !gather_second
                             && gather_column_end <= start_position;

  // Columns at or past Ncb hold nothing. The systematic gather ends there, and
  // the parity gather jumps to the final item, which carries the end marker.
  logic        gather_beyond;
  logic [14:0] gather_column_first;
  logic [4:0]  gather_final_row;

  assign gather_column_first = gather_parity ? columns_size + {gather_column_start[13:0], 1'b0}
                                             : gather_column_start;
  // Row of index K+4 as ((x >> 7) * 43) >> 7, which equals x / 384 below 6400
  assign gather_final_row    = 5'(((k_plus4 >> 7) * 14'd43) >> 7);
  assign gather_beyond       = gather_row == 5'd0 && !gather_second && gather_column != 5'd31
                               && gather_column_first >= ncb;

  assign gather_issue = gather_active && !gather_issue_done && !gather_hold && !gather_stop
                        && !gather_pass_over && !gather_beyond
                        && gather_credit < 5'(GATHER_DEPTH);

  assign item_new = '{
    parity:       gather_parity,
    reads:        gather_reads,
    last:         gather_last_item,
    offset:       gather_offset,
    skip:         gather_skip,
    base:         gather_base,
    row_base:     8'(gather_row) * 8'd12,
    column_start: gather_column_start
  };

  // Issue: one item per cycle, a parity item with reads takes two
  logic gather_read_request;

  assign gather_read_request = gather_issue && gather_reads;
  assign item_push = gather_issue && (!gather_reads || (req_ready && (!gather_parity || gather_second)));

  always_ff @(posedge engine_clk) begin
    if (!gather_active) begin
      gather_column       <= 5'd0;
      gather_row          <= 5'd0;
      gather_column_start <= 15'd0;
      gather_second       <= 1'b0;
      gather_issue_done   <= 1'b0;
      gather_parity       <= (phase == MOVE) || (phase == PARITY);
    end else if (gather_stop) begin
      gather_issue_done <= 1'b1;
    end else if (gather_beyond && !gather_issue_done) begin
      if (gather_parity) begin
        gather_column       <= 5'd31;
        gather_row          <= gather_final_row;
        gather_column_start <= 15'(31 * 32'(rows));
      end else begin
        gather_issue_done <= 1'b1;
      end
    end else if (gather_pass_over && !gather_issue_done) begin
      gather_column       <= gather_column + 5'd1;
      gather_column_start <= gather_column_start + 15'(rows);
      if (gather_column == 5'd31)
        gather_issue_done <= 1'b1;
    end else if (gather_issue) begin
      if (gather_reads && gather_parity && !gather_second && req_ready)
        gather_second <= 1'b1;
      if (item_push) begin
        gather_second <= 1'b0;
        if (gather_row_last) begin
          gather_row          <= 5'd0;
          gather_column       <= gather_column + 5'd1;
          gather_column_start <= gather_column_start + 15'(rows);
          if (gather_column == 5'd31)
            gather_issue_done <= 1'b1;
        end else begin
          gather_row <= gather_row + 5'd1;
        end
      end
    end
  end

  // Read tags for the lane extraction
  logic        gather_tag_valid  [2];
  logic [4:0]  gather_tag_offset [2];
  logic [11:0] gather_lanes;

  always_ff @(posedge engine_clk) begin
    gather_tag_valid[0]  <= gather_read_request && req_ready;
    gather_tag_offset[0] <= gather_offset;
    gather_tag_valid[1]  <= gather_tag_valid[0];
    gather_tag_offset[1] <= gather_tag_offset[0];
  end

  always_comb begin
    for (int i = 0; i < 12; i++)
      gather_lanes[i] = rd_data[32 * i + 32'(gather_tag_offset[1])];
  end

  // Item and return queues
  logic        item_ready;
  logic [11:0] lanes_first;
  logic [11:0] lanes_second;

  assign item_now     = item_queue[item_head];
  assign item_ready   = (item_count != 4'd0)
                        && (!item_now.reads || return_count >= (item_now.parity ? 4'd2 : 4'd1));
  assign item_pop     = item_ready;
  assign lanes_first  = return_queue[return_head];
  assign lanes_second = return_queue[return_head + 3'd1];

  always_ff @(posedge engine_clk) begin
    if (phase == IDLE) begin
      item_head    <= 3'd0;
      item_tail    <= 3'd0;
      item_count   <= 4'd0;
      return_head  <= 3'd0;
      return_tail  <= 3'd0;
      return_count <= 4'd0;
    end else begin
      if (item_push) begin
        item_queue[item_tail] <= item_new;
        item_tail             <= item_tail + 3'd1;
      end
      item_count <= item_count + 4'(item_push) - 4'(item_pop);
      if (item_pop)
        item_head <= item_head + 3'd1;

      begin
        logic [3:0] popped;
        popped = (item_pop && item_now.reads) ? (item_now.parity ? 4'd2 : 4'd1) : 4'd0;
        if (gather_tag_valid[1] && rd_valid) begin
          return_queue[return_tail] <= gather_lanes;
          return_tail               <= return_tail + 3'd1;
        end
        return_count <= return_count + 4'(gather_tag_valid[1] && rd_valid) - popped;
        return_head  <= return_head + 3'(popped);
      end
    end
  end

  // Validity and values of the twelve matrix rows of an item
  logic        select_valid;
  logic [23:0] select_bits;
  logic [23:0] select_mask;
  logic [23:0] select_hole;
  logic        select_hole_which;
  logic        select_last;

  always_ff @(posedge engine_clk) begin
    select_valid      <= item_ready && (phase != IDLE);
    select_last       <= item_now.last;
    select_hole_which <= 1'b0;
    for (int i = 0; i < 12; i++) begin
      logic [13:0] index;
      logic [7:0]  row;
      logic [14:0] position;
      index = item_now.base + 14'(item_now.offset) + 14'(32 * i);
      row   = item_now.row_base + 8'(i) + 8'(item_now.skip);
      if (!item_now.parity) begin
        position               = item_now.column_start + 15'(row);
        select_mask[2 * i]     <= (index >= 14'(filler)) && (index <= k_plus3) && (position < ncb)
                                  && (!window || position >= start_position);
        select_bits[2 * i]     <= (index < k) ? lanes_first[i] : tail_systematic[2'(index - k)];
        select_hole[2 * i]     <= !pass_done && (index == k_plus2 || index == k_plus3);
        select_mask[2 * i + 1] <= 1'b0;
        select_bits[2 * i + 1] <= 1'b0;
        select_hole[2 * i + 1] <= 1'b0;
        if (index == k_plus3)
          select_hole_which <= 1'b1;
      end else begin
        position               = columns_size + {item_now.column_start[13:0], 1'b0}
                                 + {6'b0, row, 1'b0};
        select_mask[2 * i]     <= (index >= filler_plus1) && (index <= k_plus4)
                                  && (position < ncb) && (!window || position >= start_position);
        select_bits[2 * i]     <= (index < k) ? lanes_first[i]
                                  : (index == k) ? first_last_parity
                                  : tail_first[2'(index - k - 14'd1)];
        select_mask[2 * i + 1] <= (index <= k_plus3) && (position + 15'd1 < ncb)
                                  && (!window || position + 15'd1 >= start_position);
        select_bits[2 * i + 1] <= (index < k) ? lanes_second[i] : tail_second[2'(index - k)];
        select_hole[2 * i]     <= 1'b0;
        select_hole[2 * i + 1] <= 1'b0;
      end
    end
  end

  // Compaction. Each valid bit's place is the count of valid bits below it,
  // taken as independent sums so that no 24-step chain forms.
  logic        packed_valid;
  logic [23:0] packed_bits;
  logic [4:0]  packed_count;
  logic        packed_last;
  logic        packed_hole;
  logic [4:0]  packed_hole_index;
  logic        packed_hole_which;
  logic [4:0]  hole_place;
  logic [4:0]  place [24];
  logic [23:0] compact;

  always_comb begin
    for (int i = 0; i < 24; i++)
      place[i] = 5'($countones(select_mask & ((24'(1) << i) - 24'(1))));
    for (int n = 0; n < 24; n++) begin
      compact[n] = 1'b0;
      for (int i = n; i < 24; i++)
        compact[n] = compact[n] | (select_mask[i] && select_bits[i] && place[i] == 5'(n));
    end
    hole_place = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (select_hole[i])
        hole_place = place[i];
    end
  end

  always_ff @(posedge engine_clk) begin
    packed_valid <= select_valid;
    packed_bits  <= compact;
    packed_count      <= 5'($countones(select_mask));
    packed_last       <= select_last;
    packed_hole       <= |(select_hole & select_mask);
    packed_hole_index <= hole_place;
    packed_hole_which <= select_hole_which;
  end

  // Packer input queue
  logic [36:0] pack_queue [GATHER_DEPTH];
  logic [2:0]  pack_head;
  logic [2:0]  pack_tail;
  logic [3:0]  pack_count;
  logic        pack_valid;
  logic        pack_ready;
  logic        pack_finished;

  assign pack_valid = (pack_count != 4'd0);

  always_ff @(posedge engine_clk) begin
    if (phase == IDLE) begin
      pack_head  <= 3'd0;
      pack_tail  <= 3'd0;
      pack_count <= 4'd0;
    end else begin
      if (packed_valid) begin
        pack_queue[pack_tail] <= {packed_hole_which, packed_hole_index, packed_hole, packed_last,
                                  packed_count, packed_bits};
        pack_tail             <= pack_tail + 3'd1;
      end
      if (pack_valid && pack_ready)
        pack_head <= pack_head + 3'd1;
      pack_count <= pack_count + 4'(packed_valid) - 4'(pack_valid && pack_ready);
    end
  end

  assign gather_credit = 5'(item_count) + 5'(select_valid) + 5'(packed_valid) + 5'(pack_count);

  turbo_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .start         (packer_start),
    .nv            (valid_bits),
    .rank0         (start_rank),
    .window        (window),
    .limit         (e_bits),
    .in_valid      (pack_valid),
    .in_ready      (pack_ready),
    .in_bits       (pack_queue[pack_head][23:0]),
    .in_count      (pack_queue[pack_head][28:24]),
    .in_hole       (pack_queue[pack_head][30]),
    .in_hole_index (pack_queue[pack_head][35:31]),
    .in_hole_which (pack_queue[pack_head][36]),
    .finish        (pack_queue[pack_head][29]),
    .finished      (pack_finished),
    .satisfied     (pack_satisfied),
    .patch_valid   (pass_done),
    .patch_bits    (tail_systematic[3:2]),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .word_last     (word_last)
  );

  // ==========================================================================
  // Row buffer writers
  // ==========================================================================

  assign row_load       = (phase == ENCODE) && (first_phase == FIRST_WAIT) && first_returned;
  assign row_step       = ((phase == ENCODE) && (first_phase == FIRST_STEP)) || move_push;
  assign row_chunk      = (phase == MOVE) ? move_slot : first_chunk;
  assign row_chunk_data = (phase == MOVE) ? move_buffer[31:0] : {first_parity[30:0], first_carry};

  // ==========================================================================
  // Code-block buffer port
  // ==========================================================================

  always_comb begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_row   = {slot, 5'd0};
    req_data  = row_buffer;
    case (phase)
      LOAD: begin
        req_valid = load_request;
        req_row   = {slot, 1'b0, 4'(window_row[load_window] + 4'(load_part))};
      end
      ENCODE: begin
        if (first_request) begin
          req_valid = 1'b1;
          req_write = (first_phase == FIRST_WRITE);
          req_row   = (first_phase == FIRST_WRITE) ? {slot, 1'b1, first_row} : {slot, 1'b0, first_row};
        end else begin
          req_valid = gather_read_request;
          req_row   = {slot, 1'b0, gather_row[3:0]};
        end
      end
      MOVE: begin
        req_valid = move_row_full || (move_final && move_fill == 8'd0 && move_slot != 4'd0
                                      && move_in_flight == 2'd0);
        req_write = 1'b1;
        req_row   = {slot, 1'b0, move_row_index};
      end
      PARITY: begin
        req_valid = gather_read_request;
        req_row   = (gather_parity && !gather_second) ? {slot, 1'b1, gather_row[3:0]}
                                                      : {slot, 1'b0, gather_row[3:0]};
      end
      default: req_valid = 1'b0;
    endcase
  end

  // ==========================================================================
  // Ping-pong ports
  // ==========================================================================

  always_comb begin
    input_ce    = 1'b0;
    input_we    = 1'b0;
    input_addr  = {load_write_batch, load_write_row};
    input_wdata = load_row_data;
    if (phase == LOAD && load_writing) begin
      input_ce = 1'b1;
      input_we = 1'b1;
    end else if (pass_issue) begin
      input_ce   = 1'b1;
      input_addr = 8'(address_rest >> 2);
    end
  end

  always_comb begin
    parity_ce    = 1'b0;
    parity_we    = 1'b0;
    parity_addr  = 8'(chunk_window) * 8'(CHUNK_STRIDE) + 8'(chunk_index[chunk_window]);
    parity_wdata = chunk_data;
    if (chunk_write) begin
      parity_ce = 1'b1;
      parity_we = 1'b1;
    end else if (pass_flushing) begin
      parity_ce    = 1'b1;
      parity_we    = 1'b1;
      parity_addr  = 8'(flush_window[2:0]) * 8'(CHUNK_STRIDE) + 8'(chunk_index[flush_window[2:0]]);
      parity_wdata = chunk[flush_window[2:0]];
    end else if (move_issue) begin
      parity_ce   = 1'b1;
      parity_addr = 8'(move_window) * 8'(CHUNK_STRIDE) + 8'(move_chunk);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic grant_turbo;

  assign grant_turbo = fill_grant && (fill_family == FAMILY_TURBO);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase              <= IDLE;
      slot_free          <= 1'b0;
      count_start        <= 1'b0;
      packer_start       <= 1'b0;
      systematic_started <= 1'b0;
      systematic_done    <= 1'b0;
    end else begin
      slot_free    <= 1'b0;
      count_start  <= 1'b0;
      packer_start <= 1'b0;
      case (phase)
        IDLE: begin
          systematic_started <= 1'b0;
          systematic_done    <= 1'b0;
          if (job_valid) begin
            phase       <= SETUP;
            count_start <= 1'b1;
          end
        end
        SETUP: begin
          if (divide_done && setup_done)
            phase <= LOAD;
        end
        LOAD: begin
          if (load_done)
            phase <= ENCODE;
        end
        ENCODE: begin
          if (!systematic_started && grant_turbo && count_done) begin
            systematic_started <= 1'b1;
            packer_start       <= 1'b1;
          end
          if (systematic_started && !systematic_done && gather_issue_done
              && item_count == 4'd0 && !select_valid && !packed_valid)
            systematic_done <= 1'b1;
          if (pass_done && first_phase == FIRST_DONE && systematic_done) begin
            if (gather_stop) begin
              phase     <= DRAIN;
              slot_free <= 1'b1;
            end else begin
              phase <= MOVE;
            end
          end
        end
        MOVE: begin
          if (move_done)
            phase <= PARITY;
        end
        PARITY: begin
          if (gather_issue_done) begin
            phase     <= DRAIN;
            slot_free <= 1'b1;
          end
        end
        DRAIN: begin
          if (pack_finished && !packer_start)
            phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  assign job_ready  = (phase == IDLE);
  assign busy       = (phase != IDLE);
  assign slot_index = slot;

endmodule
