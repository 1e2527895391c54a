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
  output logic         req_yield,
  output logic         req_write,
  output logic [7:0]   req_row,
  output logic [2:0]   req_bank,
  output logic [383:0] req_data,
  input  logic         rd_valid,
  input  logic [383:0] rd_data,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_addr,
  output logic [127:0] word_data,
  output logic         word_last,

  output logic [23:0]  segment_words,
  output logic [23:0]  segment_last,
  output logic [7:0]   frontier,
  output logic         stream_ready,

  output logic         slot_free,
  output logic [2:0]   slot_index,
  output logic         busy
);

  // ==========================================================================
  // Constants and functions
  // ==========================================================================

  localparam int WINDOWS = 8;

  localparam logic PART_SYSTEMATIC = 1'b0;
  localparam logic PART_PARITY     = 1'b1;

  // Inter-column permutation, TS 36.212 Table 5.1.4-1
  function automatic logic [4:0] permutation(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], column[4]};
  endfunction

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

  // Seven bits rotated so that bit i becomes bit (i + amount) mod 7
  function automatic logic [6:0] rotate7(input logic [6:0] pattern, input logic [2:0] amount);
    logic [6:0] result;
    for (int i = 0; i < 7; i++)
      result[i] = pattern[(i + 32'(amount)) % 7];
    return result;
  endfunction

  function automatic logic [2:0] mod7_add(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = 4'(a) + 4'(b);
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : 3'(sum);
  endfunction

  function automatic logic [2:0] mod7_sub(input logic [2:0] a, input logic [2:0] b);
    return (a >= b) ? a - b : 3'(4'(a) + 4'd7 - 4'(b));
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LOAD,
    PASS,
    CHAIN,
    MERGE,
    PARITY,
    FINISH
  } phase_t;

  phase_t phase;
  logic   engine_clk;

  // The synchronous reset is ORed into the enable so that a closed gate can
  // never hold off the reset of the datapath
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
  logic [5:0]  filler;
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [15:0] e_bits;
  logic [9:0]  window_length;
  logic [2:0]  slot;

  logic job_accept;
  logic job_clk;

  assign job_accept = job_valid && job_ready;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (rst | job_accept),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    k             <= job.k;
    filler        <= job.filler;
    ncb           <= job.ncb;
    k0            <= job.k0;
    e_bits        <= job.e;
    window_length <= 10'(job.k >> 3);
  end

  always_ff @(posedge engine_clk) begin
    if (rst)
      slot <= 3'd0;
    else if (job_accept)
      slot <= job.slot;
  end

  // Constants derived from K, settled during the setup wait. The window
  // starts and their residues serve the loader, the accumulators and the
  // corrections.
  logic [7:0]  rows;
  logic [14:0] columns_size;
  logic [4:0]  dummies;
  logic [6:0]  null_reach;
  logic [4:0]  octal_sum;
  logic [2:0]  length_mod7;
  logic [2:0]  k_less1_mod7;
  logic [3:0]  load_batches;
  logic [4:0]  slot_rows_used;
  logic [4:0]  tail_segment_index;
  logic [3:0]  tail_block_index;
  logic [4:0]  capture_segments;
  logic [1:0]  stagger;
  logic [12:0] window_start [WINDOWS+1];
  logic [2:0]  window_mod7  [WINDOWS];
  logic [5:0]  window_word  [WINDOWS];
  logic [5:0]  clean_first  [WINDOWS];
  logic [5:0]  tail_word    [WINDOWS];
  logic [6:0]  tail_end     [WINDOWS];
  logic [6:0]  tail_begin   [WINDOWS];
  logic [9:0]  rom_f1;
  logic [9:0]  rom_f2;
  logic [9:0]  f1;
  logic [9:0]  f2;
  logic [1:0]  setup_wait;
  logic        setup_ready;

  // Residues mod 7 from octal digit sums, since 8 = 1 mod 7, and quotients
  // by 3 as (x 43) >> 7, exact below 128: no divider is built
  function automatic logic [2:0] mod7_fold(input logic [5:0] value);
    logic [3:0] sum;
    sum = 4'(value[5:3]) + 4'(value[2:0]);
    return (sum >= 4'd14) ? 3'(sum - 4'd14) : (sum >= 4'd7) ? 3'(sum - 4'd7) : 3'(sum);
  endfunction

  function automatic logic [2:0] mod7_of(input logic [13:0] value);
    logic [5:0] sum;
    sum = 6'(value[2:0]) + 6'(value[5:3]) + 6'(value[8:6]) + 6'(value[11:9]) + 6'(value[13:12]);
    return mod7_fold(sum);
  endfunction

  function automatic logic [5:0] third(input logic [6:0] value);
    return 6'((14'(value) * 14'd43) >> 7);
  endfunction

  function automatic logic [2:0] bank_of(input logic [5:0] word_index);
    return 3'b001 << (word_index - 6'(3 * 32'(third(7'(word_index)))));
  endfunction

  function automatic logic [3:0] row_of(input logic [5:0] word_index);
    return 4'(third(7'(word_index)));
  endfunction

  always_ff @(posedge engine_clk) begin
    rows               <= 8'((k + 14'd35) >> 5);
    columns_size       <= {2'b0, rows, 5'b0};
    dummies            <= 5'(columns_size - 15'(k) - 15'd4);
    null_reach         <= 7'(dummies) + 7'(filler);
    octal_sum          <= 5'(window_length[2:0]) + 5'(window_length[5:3])
                          + 5'(window_length[8:6]) + 5'(window_length[9]);
    length_mod7        <= (octal_sum >= 5'd21) ? 3'(octal_sum - 5'd21)
                        : (octal_sum >= 5'd14) ? 3'(octal_sum - 5'd14)
                        : (octal_sum >= 5'd7)  ? 3'(octal_sum - 5'd7)
                        : 3'(octal_sum);
    k_less1_mod7       <= mod7_of(k - 14'd1);
    load_batches       <= 4'((window_length + 10'd63) >> 6);
    slot_rows_used     <= 5'((((15'(k) + 15'd383) >> 7) * 15'd43) >> 7);
    tail_segment_index <= 5'(third(7'((rows - 8'd1) >> 2)));
    tail_block_index   <= 4'((rows - 8'd1) - 8'(tail_segment_index) * 8'd12);
    capture_segments   <= (tail_segment_index >= slot_rows_used && tail_segment_index != 5'd16)
                          ? tail_segment_index + 5'd1 : slot_rows_used;
    stagger            <= window_length[0] ? 2'd2 : 2'd1;
    for (int w = 0; w <= WINDOWS; w++)
      window_start[w] <= 13'(32'(window_length) * w);
    for (int w = 0; w < WINDOWS; w++) begin
      window_mod7[w] <= mod7_fold(6'(6'(length_mod7) * 6'(w)));
      window_word[w] <= 6'(window_start[w] >> 7);
      clean_first[w] <= 6'((window_start[w] + 13'd127) >> 7);
      tail_word[w]   <= 6'((window_start[w + 1] - 13'd1) >> 7);
      tail_end[w]    <= window_start[w + 1][6:0];
      tail_begin[w]  <= (window_start[w] >= {(window_start[w + 1] - 13'd1) >> 7, 7'd0})
                        ? window_start[w][6:0] : 7'd0;
    end
    f1 <= rom_f1;
    f2 <= rom_f2;
  end

  always_ff @(posedge engine_clk) begin
    if (phase != SETUP)
      setup_wait <= 2'd0;
    else if (!setup_ready)
      setup_wait <= setup_wait + 2'd1;
  end

  assign setup_ready = (setup_wait == 2'd3);

  // ==========================================================================
  // QPP parameters
  // ==========================================================================

  turbo_qpp_rom u_qpp_rom (
    .k  (k),
    .f1 (rom_f1),
    .f2 (rom_f2)
  );

  // Step g and its increment 2 f2, held as quotient and remainder of L so
  // that the eight window addresses share one remainder (contention-free)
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
    end else if (phase == SETUP && setup_ready && !divide_loaded) begin
      divide_loaded  <= 1'b1;
      step_rest      <= 11'(f1) + 11'(f2);
      step_quotient  <= 4'd0;
      slope_rest     <= {f2, 1'b0};
      slope_quotient <= 4'd0;
    end else if (phase == SETUP && divide_loaded && !divide_done) begin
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
  // Circular-buffer layout
  // ==========================================================================

  // The valid bits of w are stored in read order in up to three segments,
  // each from a word boundary: A from k0 to the end of its part, B the other
  // part, C the first part up to k0. At most E bits are stored.
  logic        count_start;
  logic        count_done;
  logic [14:0] valid_bits;
  logic [14:0] start_rank;
  logic [14:0] start_position;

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

  typedef enum logic [2:0] {
    LAYOUT_WAIT,
    LAYOUT_SPLIT,
    LAYOUT_LIMIT,
    LAYOUT_WORDS,
    LAYOUT_SEARCH,
    LAYOUT_DROP,
    LAYOUT_READY
  } layout_t;

  layout_t     layout_state;
  logic        count_fresh;
  logic        start_in_systematic;
  logic [14:0] systematic_bits;
  logic [14:0] segment_budget [3];
  logic [14:0] segment_size   [3];  // read only in LAYOUT_WORDS, which steps layout_segment from 0 to 2
  logic        segment_part   [3];
  logic [4:0]  segment_column [3];
  logic [8:0]  segment_drop   [3];
  logic [7:0]  segment_base   [3];
  logic [7:0]  words          [3];
  logic [7:0]  last_length    [3];
  logic [14:0] stored_bits;
  logic [14:0] search_position;
  logic [8:0]  search_size;
  logic [4:0]  search_column;
  logic        layout_ready;
  logic [7:0]  total_words;

  assign layout_ready = (layout_state == LAYOUT_READY);

  // Valid bits before a position of a column, from the null rows at its head
  function automatic logic [8:0] valid_before(input logic [8:0] offset, input logic parity,
                                              input logic [4:0] column, input logic [4:0] nd,
                                              input logic [6:0] reach);
    logic [8:0] nulls;
    nulls = 9'd0;
    for (int r = 0; r < 3; r++) begin
      if (8'(32 * r) + 8'(column) < 8'(reach)) begin
        if (parity ? (9'(2 * r) < offset) : (9'(r) < offset))
          nulls = nulls + 9'd1;
      end
    end
    if (parity && 6'(column) + 6'd1 < 6'(nd) && offset > 9'd1)
      nulls = nulls + 9'd1;
    return offset - nulls;
  endfunction

  // The count's done flag of the last job drops the cycle after its start
  always_ff @(posedge engine_clk) begin
    if (rst || job_accept)
      count_fresh <= 1'b0;
    else if (count_start)
      count_fresh <= 1'b1;
  end

  // The layout registers take no reset, so that the reset's fanout stays
  // off their enables. Every one is written again before LAYOUT_READY.
  logic [1:0]  layout_segment;
  logic [14:0] layout_left;

  always_ff @(posedge engine_clk) begin
    if (rst || job_accept) begin
      layout_state <= LAYOUT_WAIT;
    end else begin
      case (layout_state)
        LAYOUT_WAIT: begin
          if (count_done && count_fresh)
            layout_state <= LAYOUT_SPLIT;
        end
        LAYOUT_SPLIT:  layout_state <= LAYOUT_LIMIT;
        LAYOUT_LIMIT:  layout_state <= LAYOUT_WORDS;
        LAYOUT_WORDS: begin
          if (layout_segment == 2'd2)
            layout_state <= LAYOUT_SEARCH;
        end
        LAYOUT_SEARCH: begin
          if (search_position < 15'(search_size))
            layout_state <= LAYOUT_DROP;
        end
        LAYOUT_DROP:   layout_state <= LAYOUT_READY;
        default:       layout_state <= layout_state;
      endcase
    end
  end

  // Split, limits, one segment's words a cycle, start column, drop
  always_ff @(posedge engine_clk) begin
    case (layout_state)
      LAYOUT_SPLIT: begin
        start_in_systematic <= (start_position < columns_size);
        systematic_bits     <= (ncb > columns_size) ? 15'(k) + 15'd4 - 15'(filler) : valid_bits;
        stored_bits         <= (17'(e_bits) < 17'(valid_bits)) ? 15'(e_bits) : valid_bits;
      end
      LAYOUT_LIMIT: begin
        if (start_in_systematic) begin
          segment_size[0] <= systematic_bits - start_rank;
          segment_size[1] <= valid_bits - systematic_bits;
          segment_size[2] <= start_rank;
        end else begin
          segment_size[0] <= valid_bits - start_rank;
          segment_size[1] <= systematic_bits;
          segment_size[2] <= start_rank - systematic_bits;
        end
        segment_part[0] <= start_in_systematic ? PART_SYSTEMATIC : PART_PARITY;
        segment_part[1] <= start_in_systematic ? PART_PARITY : PART_SYSTEMATIC;
        segment_part[2] <= start_in_systematic ? PART_SYSTEMATIC : PART_PARITY;
        search_position <= start_in_systematic ? start_position : start_position - columns_size;
        search_size     <= start_in_systematic ? 9'(rows) : {rows, 1'b0};
        search_column   <= 5'd0;
        layout_segment  <= 2'd0;
        layout_left     <= stored_bits;
      end
      LAYOUT_WORDS: begin
        logic [14:0] taken;
        taken = (segment_size[layout_segment] < layout_left) ? segment_size[layout_segment] : layout_left;
        segment_budget[layout_segment] <= taken;
        words[layout_segment]          <= 8'((taken + 15'd127) >> 7);
        last_length[layout_segment]    <= (taken[6:0] == 7'd0) ? 8'd128 : 8'(taken[6:0]);
        layout_left                    <= layout_left - taken;
        layout_segment                 <= layout_segment + 2'd1;
      end
      LAYOUT_SEARCH: begin
        if (search_position >= 15'(search_size)) begin
          search_position <= search_position - 15'(search_size);
          search_column   <= search_column + 5'd1;
        end
      end
      LAYOUT_DROP: begin
        segment_column[0] <= search_column;
        segment_column[1] <= 5'd0;
        segment_column[2] <= 5'd0;
        segment_drop[0]   <= valid_before(9'(search_position), segment_part[0],
                                          permutation(search_column), dummies, null_reach);
        segment_drop[1]   <= 9'd0;
        segment_drop[2]   <= 9'd0;
        segment_base[0]   <= 8'd0;
        segment_base[1]   <= words[0];
        segment_base[2]   <= words[0] + words[1];
        total_words       <= words[0] + words[1] + words[2];
      end
      default: ;
    endcase
  end

  assign segment_words = {words[2], words[1], words[0]};
  assign segment_last  = {last_length[2], last_length[1], last_length[0]};

  // ==========================================================================
  // Ping-pong buffers
  // ==========================================================================

  // Row n of the window-major block (bit 8j + w holds c[wL + 4n + j]) is
  // kept in macro n[0] at address n >> 1, so the loader writes two rows a
  // cycle and a pass read goes to one macro
  logic        pp_ce   [2];
  logic        pp_we   [2];
  logic [7:0]  pp_addr [2];
  logic [31:0] pp_wdata [2];
  logic [31:0] pp_rdata [2];

  for (genvar m = 0; m < 2; m++) begin : g_pingpong
    sram_pingpong u_pingpong (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (pp_ce[m]),
      .we      (pp_we[m]),
      .addr    (pp_addr[m]),
      .wdata   (pp_wdata[m]),
      .rdata   (pp_rdata[m])
    );
  end

  // ==========================================================================
  // Code-block buffer requests
  // ==========================================================================

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_LOAD,
    KIND_MERGE,
    KIND_CAPTURE,
    KIND_FIRST
  } kind_t;

  logic         issue_ready;
  logic         read_accept;
  kind_t        req_kind;

  // ==========================================================================
  // Loader: code-block rows to window-major ping-pong rows
  // ==========================================================================

  // A batch covers offsets 64b..64b+63 of every window. Each window's bits
  // need one slot row, or two where they cross a row boundary. Two segment
  // buffers alternate, one filled from the slot while the other is written.
  // The reads of a buffer's next batch start while its last four pairs are
  // written. A read returns three cycles or more after it leaves, so no
  // entry changes before the write has taken its final pair.
  logic [3:0]  load_batch;
  logic [2:0]  load_window;
  logic        load_part;
  logic        load_reading;
  logic [4:0]  load_issued   [2];
  logic [4:0]  load_returned [2];
  logic        load_issued_all [2];
  logic        load_full     [2];
  logic [3:0]  load_write_batch;
  logic [2:0]  load_write_pair;
  logic        load_writing;
  logic [63:0] segment [2][WINDOWS];
  logic        load_done;
  logic        load_buffer;
  logic        load_write_buffer;
  logic        load_second;
  logic [4:0]  load_row;
  logic [8:0]  load_bit_now;
  logic        load_request;
  logic        load_refill;
  logic        load_grant;
  logic        load_step;
  logic        load_advance;
  logic [2:0]  load_base_mod7;

  assign load_buffer       = load_batch[0];
  assign load_write_buffer = load_write_batch[0];
  assign load_second       = (load_bit_now > 9'd320);
  assign load_writing      = (phase == LOAD) && load_full[load_write_buffer];
  assign load_refill       = load_writing && load_write_buffer == load_buffer && load_write_pair[2];
  assign load_request      = (phase == LOAD) && load_reading && !load_issued_all[load_buffer]
                             && (!load_full[load_buffer] || load_refill);
  assign load_step         = load_grant && (!load_second || load_part);
  assign load_advance      = load_step && load_window == 3'd7;

  // Slot position of the window being read, w L + 64 b = 384 row + bit
  logic [4:0]  batch_row;
  logic [8:0]  batch_bit;
  logic [4:0]  batch_row_next;
  logic [8:0]  batch_bit_next;
  logic [10:0] load_sum;

  assign batch_row_next = (batch_bit >= 9'd320) ? batch_row + 5'd1 : batch_row;
  assign batch_bit_next = (batch_bit >= 9'd320) ? batch_bit - 9'd320 : batch_bit + 9'd64;
  assign load_sum       = 11'(load_bit_now) + 11'(window_length);

  always_ff @(posedge engine_clk) begin
    if (phase != LOAD) begin
      batch_row    <= 5'd0;
      batch_bit    <= 9'd0;
      load_row     <= 5'd0;
      load_bit_now <= 9'd0;
    end else if (load_advance) begin
      batch_row    <= batch_row_next;
      batch_bit    <= batch_bit_next;
      load_row     <= batch_row_next;
      load_bit_now <= batch_bit_next;
    end else if (load_step) begin
      if (load_sum >= 11'd768) begin
        load_row     <= load_row + 5'd2;
        load_bit_now <= 9'(load_sum - 11'd768);
      end else if (load_sum >= 11'd384) begin
        load_row     <= load_row + 5'd1;
        load_bit_now <= 9'(load_sum - 11'd384);
      end else begin
        load_bit_now <= 9'(load_sum);
      end
    end
  end

  // Read side. The residue (K - 1 - i) mod 7 of the batch's first bit of
  // window 0 steps down by one a batch, since 64 = 1 mod 7.
  always_ff @(posedge engine_clk) begin
    if (phase != LOAD) begin
      load_batch     <= 4'd0;
      load_window    <= 3'd0;
      load_part      <= 1'b0;
      load_reading   <= 1'b1;
      load_base_mod7 <= k_less1_mod7;
    end else if (load_grant) begin
      if (load_second && !load_part) begin
        load_part <= 1'b1;
      end else begin
        load_part   <= 1'b0;
        load_window <= load_window + 3'd1;
        if (load_window == 3'd7) begin
          load_batch     <= load_batch + 4'd1;
          load_base_mod7 <= mod7_sub(load_base_mod7, 3'd1);
          if (load_batch + 4'd1 == load_batches)
            load_reading <= 1'b0;
        end
      end
    end
  end

  // Read return tags, two cycles after an accepted read
  logic        load_tag_valid  [2];
  logic        load_tag_buffer [2];
  logic [2:0]  load_tag_window [2];
  logic        load_tag_part   [2];
  logic        load_tag_split  [2];
  logic [8:0]  load_tag_bit    [2];
  logic [3:0]  load_tag_batch  [2];
  logic [2:0]  load_tag_mod7   [2];
  logic        req_load_buffer;
  logic [2:0]  req_load_window;
  logic        req_load_part;
  logic        req_load_split;
  logic [8:0]  req_load_bit;
  logic [3:0]  req_load_batch;
  logic [2:0]  req_load_mod7;

  always_ff @(posedge engine_clk) begin
    load_tag_valid[0]  <= read_accept && (req_kind == KIND_LOAD);
    load_tag_buffer[0] <= req_load_buffer;
    load_tag_window[0] <= req_load_window;
    load_tag_part[0]   <= req_load_part;
    load_tag_split[0]  <= req_load_split;
    load_tag_bit[0]    <= req_load_bit;
    load_tag_batch[0]  <= req_load_batch;
    load_tag_mod7[0]   <= req_load_mod7;
    load_tag_valid[1]  <= load_tag_valid[0];
    load_tag_buffer[1] <= load_tag_buffer[0];
    load_tag_window[1] <= load_tag_window[0];
    load_tag_part[1]   <= load_tag_part[0];
    load_tag_split[1]  <= load_tag_split[0];
    load_tag_bit[1]    <= load_tag_bit[0];
    load_tag_batch[1]  <= load_tag_batch[0];
    load_tag_mod7[1]   <= load_tag_mod7[0];
  end

  // The bits are picked as 96 bits at a word boundary, then shifted by the
  // bit offset. The second read of a window that crosses a row places its
  // low words above the part that the first read left.
  logic [447:0] load_source;
  logic [95:0]  load_window_bits;
  logic [63:0]  load_value;
  logic [63:0]  load_first;
  logic         load_return;

  assign load_source = {64'd0, rd_data};

  // The word select is decoded from the first tag stage
  logic [11:0] load_word_onehot;
  logic        load_word_last;

  always_ff @(posedge engine_clk) begin
    load_word_onehot <= 12'd1 << load_tag_bit[0][8:5];
    load_word_last   <= (load_tag_bit[0][8:5] == 4'd11);
  end

  always_comb begin
    load_window_bits = load_word_last ? {rd_data[63:0], 32'd0} : {rd_data[31:0], 64'd0};
    if (!load_tag_part[1]) begin
      load_window_bits = '0;
      for (int q = 0; q < 12; q++)
        load_window_bits = load_window_bits | (load_source[32 * q +: 96] & {96{load_word_onehot[q]}});
    end
  end

  assign load_value  = 64'(load_window_bits >> load_tag_bit[1][4:0]);
  assign load_return = load_tag_valid[1] && rd_valid && phase == LOAD;

  logic load_first_clk;

  clock_gate u_load_first_gate (
    .clk         (clk),
    .enable      (rst | (load_return & load_tag_split[1])),
    .test_enable (scan_en),
    .gated_clk   (load_first_clk)
  );

  always_ff @(posedge load_first_clk) begin
    load_first <= load_value;
  end

  logic [63:0] load_entry;

  assign load_entry = load_tag_part[1] ? load_first | load_value : load_value;

  for (genvar b = 0; b < 2; b++) begin : g_segment_buffer
    for (genvar w = 0; w < WINDOWS; w++) begin : g_segment_window
      logic        segment_clk;
      logic [63:0] entry;

      clock_gate u_segment_gate (
        .clk         (clk),
        .enable      (rst | (load_return && !load_tag_split[1] && load_tag_buffer[1] == 1'(b)
                             && load_tag_window[1] == 3'(w))),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        entry <= load_entry;
      end

      assign segment[b][w] = entry;
    end
  end

  // Class sums of c by (K - 1 - i) mod 7. Since the zero-input transition
  // has period 7, they give the first encoder's end state, and with it the
  // first encoder's tail bits, before the pass starts. The limit and the
  // class of the first bit are registered from the first tag stage, and the
  // seven sums of a read are added into the classes a cycle after it
  // returns, because the whole sum after the bit shift failed setup.
  logic [6:0]  class_sum;
  logic [63:0] class_bits;
  logic [6:0]  class_raw;
  logic [6:0]  class_part;
  logic [2:0]  class_base;
  logic [10:0] class_limit;
  logic [6:0]  class_pending;
  logic [2:0]  class_pending_base;
  logic        class_pending_valid;

  always_ff @(posedge engine_clk) begin
    class_limit <= 11'(window_length) - {load_tag_batch[0], 6'd0};
    class_base  <= mod7_sub(load_tag_mod7[0], window_mod7[load_tag_window[0]]);
  end

  always_comb begin
    for (int o = 0; o < 64; o++)
      class_bits[o] = load_entry[o] && (11'(o) < class_limit);
    for (int j = 0; j < 7; j++) begin
      logic sum;
      sum = 1'b0;
      for (int o = j; o < 64; o += 7)
        sum = sum ^ class_bits[o];
      class_raw[j] = sum;
    end
  end

  always_ff @(posedge engine_clk) begin
    class_pending_valid <= load_return && !load_tag_split[1];
    class_pending       <= class_raw;
    class_pending_base  <= class_base;
  end

  always_comb begin
    class_part = 7'd0;
    for (int j = 0; j < 7; j++)
      class_part[mod7_sub(class_pending_base, 3'(j))] = class_pending[j];
  end

  always_ff @(posedge engine_clk) begin
    if (phase == SETUP)
      class_sum <= 7'd0;
    else if (class_pending_valid)
      class_sum <= class_sum ^ class_part;
  end

  logic [2:0] first_state_end;

  always_comb begin
    first_state_end = 3'd0;
    for (int j = 0; j < 7; j++) begin
      if (class_sum[j])
        first_state_end = first_state_end ^ zero_steps(3'b001, 3'(j));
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
      load_write_batch <= 4'd0;
      load_write_pair  <= 3'd0;
      load_done        <= 1'b0;
    end else begin
      if (load_grant) begin
        load_issued[load_buffer] <= load_issued[load_buffer] + 5'd1;
        if (load_advance)
          load_issued_all[load_buffer] <= 1'b1;
      end
      if (load_tag_valid[1] && rd_valid)
        load_returned[load_tag_buffer[1]] <= load_returned[load_tag_buffer[1]] + 5'd1;
      // The counts restart as the buffer fills, so that its next batch can
      // be issued during the write
      for (int i = 0; i < 2; i++) begin
        if (load_issued_all[i] && !load_full[i] && load_returned[i] == load_issued[i]) begin
          load_full[i]       <= 1'b1;
          load_issued_all[i] <= 1'b0;
          load_issued[i]     <= 5'd0;
          load_returned[i]   <= 5'd0;
        end
      end
      if (load_writing) begin
        load_write_pair <= load_write_pair + 3'd1;
        if (load_write_pair == 3'd7) begin
          load_full[load_write_buffer] <= 1'b0;
          load_write_batch             <= load_write_batch + 4'd1;
          if (load_write_batch + 4'd1 == load_batches)
            load_done <= 1'b1;
        end
      end
    end
  end

  // Rows 2p and 2p + 1 of the batch, bit 8j + w = window w offset 4r + j,
  // with the pair as a one-hot select
  logic [31:0] load_row_data [2];
  logic [7:0]  load_pair_onehot;

  assign load_pair_onehot = 8'd1 << load_write_pair;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int j = 0; j < 4; j++) begin
        for (int w = 0; w < WINDOWS; w++) begin
          load_row_data[m][8 * j + w] = 1'b0;
          for (int p = 0; p < 8; p++)
            load_row_data[m][8 * j + w] = load_row_data[m][8 * j + w]
              | (load_pair_onehot[p] & segment[load_write_buffer][w][{3'(p), 1'(m), 2'(j)}]);
        end
      end
    end
  end

  // ==========================================================================
  // Window pass: second constituent encoder over eight QPP windows
  // ==========================================================================

  logic [9:0]  address_rest;
  logic [WINDOWS-1:0][2:0] address_window;
  logic [9:0]  step_window_rest;
  logic [WINDOWS-1:0][2:0] step_window;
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
  assign pass_issue = (phase == PASS) && pass_started && !pass_issue_done;

  always_ff @(posedge engine_clk) begin
    if (phase == LOAD) begin
      pass_started    <= 1'b0;
      pass_issue_done <= 1'b0;
    end else if (phase == PASS && !pass_started) begin
      pass_started <= 1'b1;
    end else if (pass_issue && pass_time == window_length - 10'd1) begin
      pass_issue_done <= 1'b1;
    end
  end

  logic recursion_clk;

  clock_gate u_recursion_gate (
    .clk         (clk),
    .enable      (rst | (phase == LOAD) | pass_issue),
    .test_enable (scan_en),
    .gated_clk   (recursion_clk)
  );

  always_ff @(posedge recursion_clk) begin
    if (phase == LOAD) begin
      pass_time        <= 10'd0;
      address_rest     <= 10'd0;
      step_window_rest <= 10'(step_rest);
      for (int w = 0; w < WINDOWS; w++) begin
        address_window[w] <= 3'(10'(f1) * 10'(w) + 10'(f2) * 10'(w * w) * window_length);
        step_window[w]    <= 3'(step_quotient + 4'(2 * 10'(f2) * 10'(w)));
      end
    end else begin
      pass_time        <= pass_time + 10'd1;
      address_rest     <= rest_carry ? 10'(rest_sum - 11'(window_length)) : 10'(rest_sum);
      step_window_rest <= step_carry ? 10'(step_sum - 11'(window_length)) : 10'(step_sum);
      for (int w = 0; w < WINDOWS; w++) begin
        address_window[w] <= address_window[w] + step_window[w] + 3'(rest_carry);
        step_window[w]    <= step_window[w] + 3'(slope_quotient) + 3'(step_carry);
      end
    end
  end

  // Pipeline to the read data
  logic        pass_valid  [2];
  logic [1:0]  pass_lane   [2];
  logic        pass_macro  [2];
  logic [WINDOWS-1:0][2:0] pass_source [2];
  logic        pass_last   [2];
  logic [7:0]  pass_row;

  assign pass_row = 8'(address_rest >> 2);

  always_ff @(posedge engine_clk) begin
    pass_valid[0]  <= pass_issue;
    pass_lane[0]   <= address_rest[1:0];
    pass_macro[0]  <= pass_row[0];
    pass_source[0] <= address_window;
    pass_last[0]   <= pass_issue && (pass_time == window_length - 10'd1);
    pass_valid[1]  <= pass_valid[0];
    pass_lane[1]   <= pass_lane[0];
    pass_macro[1]  <= pass_macro[0];
    pass_source[1] <= pass_source[0];
    pass_last[1]   <= pass_last[0];
  end

  logic [WINDOWS-1:0][2:0] window_state;
  logic [WINDOWS-1:0]      source_bit;
  logic [WINDOWS-1:0]      parity_bit;
  logic [7:0]              pass_slice;

  assign pass_slice = pp_rdata[pass_macro[1]][8 * pass_lane[1] +: 8];

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      source_bit[w] = pass_slice[pass_source[1][w]];
      parity_bit[w] = rsc_parity(window_state[w], source_bit[w]);
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (rst || phase == LOAD)
        window_state[w] <= 3'd0;
      else if (pass_valid[1])
        window_state[w] <= rsc_next(window_state[w], source_bit[w]);
    end
  end

  // ==========================================================================
  // Second parity: natural-order words into slot rows 16 to 31
  // ==========================================================================

  // Window w's zero-start parity shifts into a 128-bit accumulator, newest
  // bit at the top. A word aligned to its natural position is written into
  // one bank of the slot as soon as it is complete. Window w runs w x d
  // cycles late, with d - L odd, so that no two windows complete a word in
  // the same cycle. The first word of a window keeps the previous window's
  // bits unknown until the merge after the pass.
  localparam int DELAY = 2 * (WINDOWS - 1);

  logic [DELAY-1:0] delayed_valid;
  logic [DELAY-1:0] delayed_last;

  always_ff @(posedge engine_clk) begin
    if (rst || phase == LOAD) begin
      delayed_valid <= '0;
      delayed_last  <= '0;
    end else begin
      delayed_valid <= {delayed_valid[DELAY-2:0], pass_valid[1]};
      delayed_last  <= {delayed_last[DELAY-2:0], pass_valid[1] && pass_last[1]};
    end
  end

  logic [WINDOWS-1:0] lane_valid;
  logic [WINDOWS-1:0] lane_last;
  logic [WINDOWS-1:0] lane_bit;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_delay
    if (w == 0) begin : g_direct
      assign lane_valid[w] = pass_valid[1];
      assign lane_last[w]  = pass_valid[1] && pass_last[1];
      assign lane_bit[w]   = parity_bit[w];
    end else begin : g_line
      logic [2*w-1:0] line;

      always_ff @(posedge engine_clk) begin
        line <= {line[2*w-2:0], parity_bit[w]};
      end

      assign lane_valid[w] = (stagger == 2'd2) ? delayed_valid[2 * w - 1] : delayed_valid[w - 1];
      assign lane_last[w]  = (stagger == 2'd2) ? delayed_last[2 * w - 1] : delayed_last[w - 1];
      assign lane_bit[w]   = (stagger == 2'd2) ? line[2 * w - 1] : line[w - 1];
    end
  end

  logic [127:0] accumulator [WINDOWS];
  logic [6:0]   accumulate_bit [WINDOWS];
  logic [3:0]   accumulate_row  [WINDOWS];
  logic [2:0]   accumulate_bank [WINDOWS];
  logic [WINDOWS-1:0] word_complete;
  logic [WINDOWS-1:0] window_finished;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_accumulator
    logic         accumulate_clk;
    logic [127:0] bits;

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (rst | lane_valid[w]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    // Every shift inverts, so the odd bits hold the complement. The kit's
    // flops have only an inverted output, and a plain shift would cost an
    // inverter for every bit.
    always_ff @(posedge accumulate_clk) begin
      bits <= ~{lane_bit[w], bits[127:1]};
    end

    assign accumulator[w] = bits ^ {64{2'b10}};

  end

  // A word's completion is registered a cycle ahead from the delay line's
  // earlier tap, because the stagger select ahead of the 128-bit accumulator
  // select failed setup into the word register
  logic [WINDOWS-1:0] lane_valid_next;

  assign lane_valid_next[0] = pass_valid[0];

  for (genvar w = 1; w < WINDOWS; w++) begin : g_valid_next
    if (w == 1) begin : g_first
      assign lane_valid_next[w] = (stagger == 2'd2) ? delayed_valid[0] : pass_valid[1];
    end else begin : g_later
      assign lane_valid_next[w] = (stagger == 2'd2) ? delayed_valid[2 * w - 2] : delayed_valid[w - 2];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (rst || phase == LOAD)
        word_complete[w] <= 1'b0;
      else
        word_complete[w] <= lane_valid_next[w]
                            && (lane_valid[w] ? accumulate_bit[w] == 7'd126 : accumulate_bit[w] == 7'd127);
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (rst || phase == LOAD) begin
        accumulate_bit[w]  <= window_start[w][6:0];
        accumulate_row[w]  <= row_of(window_word[w]);
        accumulate_bank[w] <= bank_of(window_word[w]);
        window_finished[w] <= 1'b0;
      end else if (lane_valid[w]) begin
        accumulate_bit[w] <= accumulate_bit[w] + 7'd1;
        if (accumulate_bit[w] == 7'd127) begin
          accumulate_row[w]  <= accumulate_bank[w][2] ? accumulate_row[w] + 4'd1 : accumulate_row[w];
          accumulate_bank[w] <= {accumulate_bank[w][1:0], accumulate_bank[w][2]};
        end
        if (lane_last[w])
          window_finished[w] <= 1'b1;
      end
    end
  end

  // One shared select of a window's accumulator serves the word writes and
  // the merge
  logic [2:0]   select_window;
  logic [127:0] selected_next;
  logic [127:0] selected;
  logic         parity_write;
  logic [3:0]   parity_row;
  logic [2:0]   parity_bank;

  always_comb begin
    parity_write  = |word_complete;
    select_window = 3'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (word_complete[w])
        select_window = 3'(w);
    end
  end

  // Words complete one window at a time, so word_complete is one-hot and the
  // select is an AND-OR. No word completes in the merge phase, and the
  // registered merge window is zero outside it.
  logic [WINDOWS-1:0] merge_onehot;
  logic [WINDOWS-1:0] select_onehot;

  assign select_onehot = merge_onehot | word_complete;

  always_comb begin
    selected    = '0;
    parity_row  = 4'd0;
    parity_bank = 3'd0;
    for (int w = 0; w < WINDOWS; w++) begin
      selected    = selected | (accumulator[w] & {128{select_onehot[w]}});
      parity_row  = parity_row | (accumulate_row[w] & {4{word_complete[w]}});
      parity_bank = parity_bank | (accumulate_bank[w] & {3{word_complete[w]}});
    end
  end

  assign selected_next = {lane_bit[select_window], selected[127:1]};

  // ==========================================================================
  // Start-state chain
  // ==========================================================================

  logic [2:0]  start_state [WINDOWS];
  logic        chain_running;
  logic [3:0]  chain_window;
  logic [2:0]  chain_state;
  logic        chain_done;
  logic [2:0]  second_end;

  always_ff @(posedge engine_clk) begin
    if (rst || phase == LOAD) begin
      chain_running <= 1'b0;
      chain_window  <= 4'd0;
      chain_state   <= 3'd0;
      chain_done    <= 1'b0;
    end else if (phase == CHAIN && !chain_running && !chain_done) begin
      chain_running <= 1'b1;
    end else if (chain_running) begin
      start_state[chain_window[2:0]] <= chain_state;
      chain_state  <= zero_steps(chain_state, length_mod7) ^ window_state[chain_window[2:0]];
      chain_window <= chain_window + 4'd1;
      if (chain_window == 4'd7) begin
        chain_running <= 1'b0;
        chain_done    <= 1'b1;
      end
    end
  end

  assign second_end = chain_state;

  // Zero-input response of every window's true start state, held per window
  logic [6:0] response [WINDOWS];

  always_ff @(posedge engine_clk) begin
    for (int w = 0; w < WINDOWS; w++)
      response[w] <= zero_response(start_state[w]);
  end

  // ==========================================================================
  // Tail bits, TS 36.212 section 5.1.3.2.2
  // ==========================================================================

  logic [5:0] first_tail;
  logic [5:0] second_tail;
  logic       first_last_parity;

  assign first_tail  = terminate(first_state_end);
  assign second_tail = terminate(second_end);

  // x = tail[2:0], z = tail[5:3]. Stream d0 ends x1[0] z1[1] x2[0] z2[1],
  // d1 ends z1[0] x1[2] z2[0] x2[2], d2 ends x1[1] z1[2] x2[1] z2[2].
  logic [4:0] tail_systematic;
  logic [4:0] tail_pair_first;
  logic [4:0] tail_pair_second;
  logic [1:0] patch_bits;

  assign tail_systematic  = {second_tail[4], second_tail[0], first_tail[4], first_tail[0], 1'b0};
  assign tail_pair_first  = {second_tail[2], second_tail[3], first_tail[2], first_tail[3],
                             first_last_parity};
  assign tail_pair_second = {1'b0, second_tail[5], second_tail[1], first_tail[5], first_tail[1]};
  assign patch_bits       = {second_tail[4], second_tail[0]};

  // ==========================================================================
  // Merge of the words where a window ends inside a word
  // ==========================================================================

  // The word is read back, and its three parts come from the earlier windows
  // (kept), the ending window's accumulator (turned to its place through the
  // packer's rotator, which takes no chunk meanwhile) and the next window's
  // first bits, written during the pass. The last two are
  // corrected by the response of their own window. Where the next window ends
  // inside this word its bits come from its own merge, and the upper part is
  // kept as read.
  //
  // The merges overlap. A read leaves whenever no merged word is being
  // written, and each word is merged as its read returns and written back
  // from that cycle's request, so up to three reads are in flight. A read
  // waits while a merge of the same word is in flight, because windows
  // shorter than a word end in one word and each merge must read the word
  // that the one before it wrote.
  logic         merge_valid;
  logic [2:0]   merge_window;
  logic [5:0]   merge_address;
  logic [3:0]   merge_row;
  logic         merge_same;
  logic         merge_issued;
  logic         merge_hazard;
  logic         merge_request;
  logic         merge_grant;
  logic         merge_return;
  logic [1:0]   merge_tag;
  logic [2:0]   req_merge_window;
  logic [5:0]   req_merge_address;
  logic [2:0]   merge_tag_window;
  logic [5:0]   merge_tag_address;

  // The tags are reset, since a return left over from a reset in the merge
  // would issue a write
  always_ff @(posedge engine_clk) begin
    if (rst)
      merge_tag <= 2'b00;
    else
      merge_tag <= {merge_tag[0], read_accept && (req_kind == KIND_MERGE)};
  end

  always_ff @(posedge engine_clk) begin
    merge_tag_window  <= req_merge_window;
    merge_tag_address <= req_merge_address;
  end

  assign merge_return = merge_tag[1];

  // Next window whose end needs a merge, from window 0 before the phase
  logic [3:0] merge_base;
  logic       merge_found;
  logic [2:0] merge_next;

  assign merge_base = (phase == MERGE) ? 4'(merge_window) + 4'd1 : 4'd0;

  always_comb begin
    merge_found = 1'b0;
    merge_next  = 3'd0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (4'(w) >= merge_base && tail_end[w] != 7'd0) begin
        merge_found = 1'b1;
        merge_next  = 3'(w);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else if (phase != MERGE || merge_grant) begin
      merge_valid   <= merge_found;
      merge_window  <= merge_next;
      merge_address <= tail_word[merge_next];
      merge_row     <= row_of(tail_word[merge_next]);
      merge_same    <= (phase == MERGE) && tail_word[merge_next] == merge_address;
    end
  end

  // Merge reads are never refused, so a read returns three cycles after its
  // grant and that cycle's request is its write. A read of the word that
  // the merge before it reads waits out the two cycles between.
  always_ff @(posedge engine_clk) begin
    if (rst)
      merge_issued <= 1'b0;
    else
      merge_issued <= merge_grant;
  end

  assign merge_hazard  = merge_same && (merge_issued || merge_tag[0]);
  assign merge_request = (phase == MERGE) && merge_valid && !merge_hazard && !merge_return;

  // Correction of one word by a window's response, bit i taking response
  // bit (i + 2 q - wL) mod 7 for word q
  function automatic logic [127:0] correction(input logic [6:0] pattern, input logic [2:0] amount);
    logic [6:0]   turned;
    logic [127:0] result;
    turned = rotate7(pattern, amount);
    for (int i = 0; i < 128; i++)
      result[i] = turned[i % 7];
    return result;
  endfunction

  // Everything the merged word needs from the window is registered from
  // the first tag stage, since the word from the window select failed setup
  // into the word register
  logic [2:0]   merge_phase_word;
  logic [2:0]   merge_next_window;
  logic [6:0]   merge_own_turned;
  logic [6:0]   merge_next_turned;
  logic [3:0]   merge_write_row;
  logic [2:0]   merge_bank;
  logic [6:0]   merge_begin;
  logic [6:0]   merge_end;
  logic [127:0] merge_slot_word;
  logic [127:0] merge_own;
  logic [127:0] merge_next_word;
  logic [127:0] merge_low_mask;
  logic [127:0] merge_high_mask;
  logic [127:0] pack_rotated;
  logic [127:0] merge_result;

  assign merge_phase_word  = mod7_of({7'd0, merge_tag_address, 1'b0});
  assign merge_next_window = merge_tag_window + 3'd1;

  always_ff @(posedge engine_clk) begin
    merge_onehot     <= merge_tag[0] ? 8'd1 << merge_tag_window : 8'd0;
    merge_own_turned <= rotate7(response[merge_tag_window],
                                mod7_sub(merge_phase_word, window_mod7[merge_tag_window]));
    merge_next_turned <= (merge_tag_window != 3'd7
                          && (tail_word[merge_next_window] != merge_tag_address
                              || tail_end[merge_next_window] == 7'd0))
                         ? rotate7(response[merge_next_window],
                                   mod7_sub(merge_phase_word, window_mod7[merge_next_window]))
                         : 7'd0;
    merge_write_row  <= row_of(merge_tag_address);
    merge_bank       <= bank_of(merge_tag_address);
    merge_begin      <= tail_begin[merge_tag_window];
    merge_end        <= tail_end[merge_tag_window];
  end

  assign merge_slot_word = (rd_data[383:256] & {128{merge_bank[2]}})
                         | (rd_data[255:128] & {128{merge_bank[1]}})
                         | (rd_data[127:0] & {128{merge_bank[0]}});
  assign merge_low_mask  = ~({128{1'b1}} << merge_begin);
  assign merge_high_mask = {128{1'b1}} << merge_end;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      merge_own[i]       = pack_rotated[i] ^ merge_own_turned[i % 7];
      merge_next_word[i] = merge_slot_word[i] ^ merge_next_turned[i % 7];
    end
    merge_result = (merge_slot_word & merge_low_mask) | (merge_next_word & merge_high_mask)
                   | (merge_own & ~merge_low_mask & ~merge_high_mask);
  end

  // ==========================================================================
  // First constituent encoder, serial over the slot rows
  // ==========================================================================

  // It runs once the systematic columns are gathered, and writes the first
  // parity shifted by one (bit x = z[x - 1]) over c, row by row, so that
  // z[x - 1] sits beside its partner z'[x] of the same interleaver row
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
  logic [31:0] first_parity;
  logic [2:0]  first_after;
  logic [31:0] first_keep;
  logic [31:0] first_bits;
  logic        first_final_chunk;
  logic        first_request;
  logic        first_grant;
  logic [1:0]  first_tag;
  logic        first_returned;
  logic        systematic_done;
  logic [383:0] row_buffer;
  logic [4:0]  first_final_bit;
  logic [7:0]  last_chunk;
  logic [4:0]  first_final_row;
  logic [3:0]  first_final_chunk_index;

  always_ff @(posedge engine_clk) begin
    last_chunk              <= 8'((k - 14'd1) >> 5);
    first_final_bit         <= {2'(k[4:3] - 2'd1), 3'd7};
    first_final_row         <= 5'((12'(last_chunk >> 2) * 12'd43) >> 7);
    first_final_chunk_index <= 4'(last_chunk - 8'(first_final_row) * 8'd12);
  end

  assign first_request  = (first_phase == FIRST_READ || first_phase == FIRST_WRITE);
  assign first_returned = first_tag[1] && rd_valid;

  always_ff @(posedge engine_clk) begin
    first_tag <= {first_tag[0], read_accept && (req_kind == KIND_FIRST)};
  end

  // Bits past K in the final chunk are cleared, so the chunk ends with 31 - b
  // zero-input steps after the last bit b
  assign first_keep = first_final_chunk ? 32'hffffffff >> (5'd31 - first_final_bit) : 32'hffffffff;
  assign first_bits = row_buffer[31:0] & first_keep;

  turbo_rsc_block u_first_block (
    .state_in  (first_state),
    .bits      (first_bits),
    .parity    (first_parity),
    .state_out (first_after)
  );

  logic first_final_row_now;

  assign first_final_row_now = (5'(first_row) == first_final_row);

  always_ff @(posedge engine_clk) begin
    if (rst || phase == IDLE || phase == LOAD) begin
      first_phase <= FIRST_IDLE;
      first_row   <= 4'd0;
      first_chunk <= 4'd0;
      first_state <= 3'd0;
      first_carry <= 1'b0;
    end else begin
      case (first_phase)
        FIRST_IDLE: begin
          if (systematic_done)
            first_phase <= FIRST_READ;
        end
        FIRST_READ: begin
          if (first_grant)
            first_phase <= FIRST_WAIT;
        end
        FIRST_WAIT: begin
          if (first_returned) begin
            first_chunk       <= 4'd0;
            first_final_chunk <= first_final_row_now && first_final_chunk_index == 4'd0;
            first_phase       <= FIRST_STEP;
          end
        end
        FIRST_STEP: begin
          first_carry <= first_parity[31];
          first_state <= first_after;
          if (first_final_chunk)
            first_last_parity <= first_parity[first_final_bit];
          first_chunk       <= first_chunk + 4'd1;
          first_final_chunk <= first_final_row_now
                               && first_final_chunk_index == first_chunk + 4'd1;
          if (first_chunk == 4'd11)
            first_phase <= FIRST_WRITE;
        end
        FIRST_WRITE: begin
          if (first_grant) begin
            first_row <= first_row + 4'd1;
            if ((14'(first_row) + 14'd1) * 14'd384 >= k)
              first_phase <= FIRST_DONE;
            else
              first_phase <= FIRST_READ;
          end
        end
        default: first_phase <= first_phase;
      endcase
    end
  end

  // The row rotates by one chunk a step and takes the parity in at the top,
  // so it is back in order after twelve steps
  logic row_load;
  logic first_step;
  logic row_clk;

  assign row_load   = (first_phase == FIRST_WAIT) && first_returned;
  assign first_step = (first_phase == FIRST_STEP);

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (rst | row_load | first_step),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (row_load)
      row_buffer <= rd_data;
    else
      row_buffer <= {first_parity[30:0], first_carry, row_buffer[383:32]};
  end

  // ==========================================================================
  // Column tile and emission
  // ==========================================================================

  // The systematic segments are emitted during the pass, the parity
  // segments after the merge. A segment walks its columns from its start
  // column. Two tiles are used in turn: while the columns of one group are
  // emitted from one tile, the next group is captured into the other, so the
  // fill outruns the 64 bits a cycle of the read side.
  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_SEGMENT,
    TILE_START,
    TILE_COLUMN,
    TILE_EMIT,
    TILE_FLUSH,
    TILE_DONE
  } tile_t;

  tile_t       tile_state;
  logic        tile_mode;
  logic [2:0]  tile_segment;
  logic [4:0]  tile_column;
  logic [1:0]  tile_chunk;
  logic [3:0]  tile_chunk_onehot;
  logic [14:0] tile_budget;
  logic        store_full;
  logic        store_first;
  logic        store_mode;
  logic [4:0]  store_column;
  logic        held_valid;
  logic        held_mode;
  logic [4:0]  held_column;
  logic        tile_transfer;
  logic        capture_busy;
  logic [1:0]  capture_halves;
  logic [1:0]  capture_start_halves;
  logic [4:0]  capture_start_column;
  logic        capture_start_mode;
  logic [5:0]  capture_needed;
  logic        capture_last_half;
  logic        capture_retail;
  logic        capture_mode;
  logic        capture_start;
  logic [4:0]  capture_issue_segment;
  logic        capture_issue_half;
  logic        capture_issue_done;
  logic [5:0]  capture_returned;
  logic        capture_request;
  logic        capture_grant;
  logic        tile_go;
  logic        tile_mode_request;
  logic        parity_emitted;

  // Capture reads: row m of c or z, and row 16 + m of z' for parity. A
  // segment past the stored rows holds only tail bits and reads nothing.
  logic        capture_reads;
  logic        capture_synthetic;

  assign capture_reads   = (capture_issue_segment < slot_rows_used);
  assign capture_request = capture_busy && !capture_issue_done && capture_reads;

  logic        capture_tag_valid   [2];
  logic        capture_tag_half    [2];
  logic [4:0]  capture_tag_segment [2];
  logic        req_capture_half;
  logic [4:0]  req_capture_segment;

  always_ff @(posedge engine_clk) begin
    capture_tag_valid[0]   <= read_accept && (req_kind == KIND_CAPTURE);
    capture_tag_half[0]    <= req_capture_half;
    capture_tag_segment[0] <= req_capture_segment;
    capture_tag_valid[1]   <= capture_tag_valid[0];
    capture_tag_half[1]    <= capture_tag_half[0];
    capture_tag_segment[1] <= capture_tag_segment[0];
  end

  // The tile takes one capture a cycle, so a capture without a read waits
  // until the reads in flight are back
  assign capture_synthetic = capture_busy && !capture_issue_done && !capture_reads
                             && !capture_tag_valid[0] && !capture_tag_valid[1]
                             && !(req_valid && req_kind == KIND_CAPTURE);

  // Correction of the second parity as it is captured. A word that lies in
  // one window and was written during the pass gets that window's response;
  // the merged words are already corrected. The turned response of each bank
  // is formed from the first tag stage and registered, because the window
  // search on the segment index ahead of the 384-bit XOR failed setup.
  logic [6:0]   capture_turned [3];
  logic [383:0] capture_corrected;

  always_ff @(posedge engine_clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      logic [5:0] word_index;
      logic [2:0] window_index;
      logic       clean;
      word_index   = 6'(3 * 32'(capture_tag_segment[0]) + bank);
      window_index = 3'd0;
      for (int w = 1; w < WINDOWS; w++) begin
        if (word_index >= clean_first[w])
          window_index = 3'(w);
      end
      clean = 1'b1;
      for (int w = 0; w < WINDOWS; w++) begin
        if (tail_end[w] != 7'd0 && word_index == tail_word[w])
          clean = 1'b0;
      end
      capture_turned[bank] <= (capture_tag_half[0] && clean)
                              ? rotate7(response[window_index],
                                        mod7_sub(mod7_of({7'd0, word_index, 1'b0}),
                                                 window_mod7[window_index]))
                              : 7'd0;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      for (int i = 0; i < 128; i++)
        capture_corrected[128 * bank + i] = rd_data[128 * bank + i] ^ capture_turned[bank][i % 7];
    end
  end

  logic         tile_capture_valid;
  logic         tile_capture_half;
  logic [4:0]   tile_capture_segment;
  logic [383:0] tile_capture_data;

  always_comb begin
    tile_capture_valid   = capture_tag_valid[1] && rd_valid;
    tile_capture_half    = capture_tag_half[1];
    tile_capture_segment = capture_tag_segment[1];
    tile_capture_data    = capture_corrected;
    if (capture_synthetic) begin
      tile_capture_valid   = 1'b1;
      tile_capture_half    = capture_issue_half;
      tile_capture_segment = capture_issue_segment;
      tile_capture_data    = '0;
    end
  end

  // Lane of column P[j] is P[j] - Nd (+ 1 for the shifted pairs)
  logic [4:0]   lane_offset;
  logic [119:0] tile_data;
  logic [4:0]   held_slot;

  assign lane_offset = 5'(5'd0 - dummies + 5'(capture_mode));

  assign held_slot = tile_column - held_column;

  // The read-out column is registered as a one-hot select. Neither
  // tile_column nor held_column changes in the cycle before TILE_EMIT or
  // during it, and the subtraction ahead of the column select failed setup.
  logic [7:0]   emit_column_onehot;

  always_ff @(posedge engine_clk) begin
    emit_column_onehot <= 8'd1 << held_slot[2:0];
  end

  turbo_tile u_tile (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .first_column    (store_column),
    .lane_offset     (lane_offset),
    .capture_valid   (tile_capture_valid),
    .capture_half    (tile_capture_half),
    .capture_segment (tile_capture_segment),
    .capture_data    (tile_capture_data),
    .tail_segment    (tail_segment_index),
    .tail_block      (tail_block_index),
    .tail_mask       (capture_mode ? 5'b11111 : 5'b11110),
    .tail_first      (capture_mode ? tail_pair_first : tail_systematic),
    .tail_second     (tail_pair_second),
    .transfer        (tile_transfer),
    .emit_column     (emit_column_onehot),
    .emit_chunk      (tile_chunk_onehot),
    .emit_data       (tile_data)
  );

  // The emit store holds the eight columns from held_column, the capture
  // store those from store_column. A group starts at the column that needs
  // it, so groups follow a segment from its start column.
  logic column_hit;
  logic store_ready;
  logic store_has_first;

  assign column_hit      = held_valid && held_mode == tile_mode && held_slot < 5'd8;
  assign store_ready     = store_full && store_mode == tile_mode && store_column == tile_column;
  assign store_has_first = store_first && store_mode == tile_mode;
  assign tile_transfer   = (tile_state == TILE_COLUMN) && !column_hit && store_ready;

  // While a group is emitted, the capture store takes the next one: the
  // rest of the segment, or the start of the next segment of the mode
  logic        segment_later;
  logic [4:0]  segment_later_column;
  logic [11:0] group_rest;
  logic        prefetch_wanted;
  logic [4:0]  prefetch_column;

  always_comb begin
    segment_later        = 1'b0;
    segment_later_column = 5'd0;
    for (int s = 2; s >= 0; s--) begin
      if (3'(s) > tile_segment && segment_part[s] == tile_mode && segment_budget[s] != 15'd0) begin
        segment_later        = 1'b1;
        segment_later_column = segment_column[s];
      end
    end
  end

  // Null bits of a column: the dummy row, the null head rows and the wrap
  function automatic logic [2:0] null_bits(input logic [4:0] column, input logic mode);
    logic [4:0] p;
    logic       carry;
    logic [2:0] count;
    p     = permutation(column);
    carry = mode ? (6'(p) + 6'd1 < 6'(dummies)) : (p < dummies);
    count = mode ? {1'b0, carry, 1'b0} : {2'b00, carry};
    for (int r = 0; r < 3; r++) begin
      if (8'(32 * (r + 32'(carry))) + 8'(p) < 8'(null_reach))
        count = count + 3'd1;
    end
    if (mode && p == 5'd31)
      count = count + 3'd1;
    return count;
  endfunction

  // Null bits of each column of the captured group, and of the emitted
  // group from each column to its end. store_column is set at the capture's
  // start, many cycles before the transfer, so the column counts are
  // registered from it ahead of the sums.
  logic [2:0] store_nulls [8];
  logic [5:0] held_nulls  [8];

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 8; i++)
      store_nulls[i] <= (6'(store_column) + 6'(i) < 6'd32) ? null_bits(5'(store_column + 5'(i)), store_mode)
                                                          : 3'd0;
  end

  always_ff @(posedge engine_clk) begin
    if (tile_transfer) begin
      logic [5:0] sum;
      sum = 6'd0;
      for (int i = 7; i >= 0; i--) begin
        sum = sum + 6'(store_nulls[i]);
        held_nulls[i] <= sum;
      end
    end
  end

  // The rest of the group is registered, since held_column and tile_column
  // settle at least a cycle before TILE_EMIT, where it is used. A column
  // holds R rows of one bit (systematic) or two (parity), and the null bits
  // of the remaining columns are left out, because a segment that ends a
  // few bits into the next group would otherwise look as if it ended in
  // this one and lose the prefetch of its last group.
  always_ff @(posedge engine_clk) begin
    group_rest <= 12'(5'd8 - held_slot) * (tile_mode ? 12'({rows, 1'b0}) : 12'(rows))
                  - 12'(held_nulls[held_slot[2:0]]);
  end

  // The segment's budget is compared as it stood at the column's start.
  // It falls chunk by chunk while group_rest falls by whole columns, so a
  // segment that ends a few bits into the next group (Ncb below Kw) would
  // otherwise turn to the next segment in mid-column and overwrite the
  // group that it still needs.
  logic [14:0] column_budget;
  logic        group_exceeded;

  always_ff @(posedge engine_clk) begin
    if (tile_state != TILE_EMIT)
      column_budget <= tile_budget;
  end

  assign group_exceeded  = (column_budget > 15'(group_rest));
  assign prefetch_wanted = group_exceeded || segment_later;
  assign prefetch_column = group_exceeded ? held_column + 5'd8 : segment_later_column;

  // The first parity group gets its first half (z) while the pass is still
  // running, once the first encoder is done, so that after the merge it
  // needs only its second half (z')
  logic        parity_found;
  logic [4:0]  parity_first_column;
  logic        precapture_done;
  logic        precapture;

  always_comb begin
    parity_found        = 1'b0;
    parity_first_column = 5'd0;
    for (int s = 2; s >= 0; s--) begin
      if (segment_part[s] == PART_PARITY && segment_budget[s] != 15'd0) begin
        parity_found        = 1'b1;
        parity_first_column = segment_column[s];
      end
    end
  end

  assign precapture = layout_ready && parity_found && first_phase == FIRST_DONE
                      && (phase == PASS || phase == CHAIN || phase == MERGE) && !precapture_done;

  // A store that holds the first half of a group needs only the second
  function automatic logic [1:0] halves_for(input logic first, input logic mode);
    if (mode == PART_SYSTEMATIC)
      return 2'b01;
    return first ? 2'b10 : 2'b11;
  endfunction

  always_comb begin
    capture_start        = 1'b0;
    capture_start_column = tile_column;
    capture_start_mode   = tile_mode;
    capture_start_halves = 2'b11;
    if (!capture_busy) begin
      if (precapture) begin
        capture_start        = 1'b1;
        capture_start_column = parity_first_column;
        capture_start_mode   = PART_PARITY;
        capture_start_halves = 2'b01;
      end else if (tile_state == TILE_COLUMN && !column_hit && !store_ready) begin
        capture_start        = 1'b1;
        capture_start_halves = halves_for(store_has_first && store_column == tile_column, tile_mode);
      end else if (tile_state == TILE_EMIT && prefetch_wanted
                   && !(store_full && store_mode == tile_mode && store_column == prefetch_column)) begin
        capture_start        = 1'b1;
        capture_start_column = prefetch_column;
        capture_start_halves = halves_for(store_has_first && store_column == prefetch_column,
                                          tile_mode);
      end
    end
  end

  // Column geometry: data rows, null rows at the head, bits of each chunk.
  // It is registered from tile_column, which changes only on the way to
  // TILE_START or TILE_COLUMN, so it is current by TILE_EMIT. The chunk
  // count from the column's permuted index failed setup into the packer and
  // the tile control.
  logic [4:0]   column_p;
  logic         column_carry;
  logic [2:0]   column_nulls;
  logic [1:0]   column_last_chunk;
  logic [7:0]   column_counts [4];
  logic         column_wrap_null;
  logic         column_hole;
  logic         column_final;
  logic         column_tail_row;
  logic [2:0]   column_tail;
  logic         column_wrap_index;
  logic [7:0]   chunk_count;
  logic         chunk_is_last;

  assign column_p     = permutation(tile_column);
  assign column_carry = tile_mode ? (6'(column_p) + 6'd1 < 6'(dummies)) : (column_p < dummies);

  always_ff @(posedge engine_clk) begin
    logic [7:0] data_rows;
    logic [2:0] nulls;
    logic [1:0] last;
    data_rows = rows - 8'(column_carry);
    for (int r = 0; r < 3; r++)
      nulls[r] = (8'(32 * (r + 32'(column_carry))) + 8'(column_p) < 8'(null_reach));
    last = (data_rows > 8'd180) ? 2'd3 : (data_rows > 8'd120) ? 2'd2
         : (data_rows > 8'd60) ? 2'd1 : 2'd0;
    for (int c = 0; c < 4; c++) begin
      logic [7:0] chunk_rows;
      logic [7:0] count;
      chunk_rows = (2'(c) == last) ? data_rows - 8'd60 * 8'(c) : 8'd60;
      count      = tile_mode ? {chunk_rows[6:0], 1'b0} : chunk_rows;
      if (c == 0)
        count = count - 8'(nulls[0]) - 8'(nulls[1]) - 8'(nulls[2]);
      if (2'(c) == last && tile_mode && column_p == 5'd31)
        count = count - 8'd1;
      column_counts[c] <= count;
    end
    column_nulls      <= nulls;
    column_last_chunk <= last;
    column_wrap_null  <= tile_mode && column_p == 5'd31;
    column_hole       <= !tile_mode && (column_p == 5'd30 || column_p == 5'd31);
    column_final      <= (tile_column == 5'd31);
    column_tail_row   <= (column_p >= 5'd27);
    column_tail       <= 3'(column_p - 5'd27);
    column_wrap_index <= (column_p == 5'd31);
  end

  assign chunk_is_last = (tile_chunk == column_last_chunk);
  assign chunk_count   = column_counts[tile_chunk];

  // Systematic bits are the even bits of the tile. The head rows lose their
  // null bits: positions 0, 2 and 4 for pairs, 0 to 2 for systematic.
  logic [119:0] chunk_raw;
  logic [5:0]   head_mask;
  logic [5:0]   head_bits;
  logic [2:0]   head_kept;
  logic [119:0] chunk_data;

  // Data row 192 (K = 6144 only) holds tail bits alone, put in here
  logic [119:0] tile_row_data;

  always_comb begin
    tile_row_data = tile_data;
    if (tile_chunk == 2'd3 && tail_segment_index == 5'd16 && column_tail_row) begin
      tile_row_data[24] = tile_mode ? tail_pair_first[column_tail] : tail_systematic[column_tail];
      tile_row_data[25] = tile_mode ? tail_pair_second[column_tail] : 1'b0;
    end
  end

  always_comb begin
    chunk_raw = tile_row_data;
    head_mask = {1'b0, column_nulls[2], 1'b0, column_nulls[1], 1'b0, column_nulls[0]};
    if (!tile_mode) begin
      chunk_raw = '0;
      for (int i = 0; i < 60; i++)
        chunk_raw[i] = tile_row_data[2 * i];
      head_mask = {3'b000, column_nulls};
    end
    if (tile_chunk != 2'd0)
      head_mask = 6'd0;
    head_bits = 6'd0;
    head_kept = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (!head_mask[i]) begin
        head_bits[head_kept] = chunk_raw[i];
        head_kept = head_kept + 3'd1;
      end
    end
    chunk_data = (120'(chunk_raw[119:6]) << head_kept) | 120'(head_bits);
  end

  // Chunk size against the segment's budget
  logic [6:0]  chunk_take;
  logic        chunk_final;
  logic        chunk_hole;
  logic [15:0] budget_left;
  logic        budget_over;

  assign budget_left = 16'(tile_budget) - 16'(chunk_count);
  assign budget_over = budget_left[15] || budget_left == 16'd0;
  assign chunk_take  = budget_left[15] ? 7'(tile_budget) : 7'(chunk_count);
  assign chunk_final = budget_over || (chunk_is_last && column_final);
  assign chunk_hole  = column_hole && chunk_is_last && !budget_left[15];

  // Packer input register. A chunk waits here for the packer, so that the
  // tile read-out and the packer's rotator are timed in separate cycles.
  logic         emit_ready;
  logic         emit_take;
  logic         emit_clk;
  logic         pack_valid;
  logic         pack_ready;
  logic         pack_segment_ready;
  logic [119:0] pack_data;
  logic [6:0]   pack_count;
  logic         pack_last;
  logic         pack_hole;
  logic         pack_hole_index;
  logic         segment_begin;
  logic         pack_holding;
  logic         pack_idle;

  assign emit_ready = !pack_valid || pack_ready;
  assign emit_take  = (tile_state == TILE_EMIT) && emit_ready;

  always_ff @(posedge engine_clk) begin
    if (rst || phase == IDLE)
      pack_valid <= 1'b0;
    else if (emit_ready)
      pack_valid <= (tile_state == TILE_EMIT);
  end

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (rst | emit_take),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    pack_data       <= chunk_data;
    pack_count      <= chunk_take;
    pack_last       <= chunk_final;
    pack_hole       <= chunk_hole;
    pack_hole_index <= column_wrap_index;
  end

  // Segment selection: the next segment of the current mode with bits. The
  // bits that the packer drops at a segment start count in its budget.
  logic        segment_found;
  logic [1:0]  segment_next;  // 0 to 2 by the loop below, so every read at it stays in range

  always_comb begin
    segment_found = 1'b0;
    segment_next  = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (3'(s) >= tile_segment && segment_part[s] == tile_mode && segment_budget[s] != 15'd0) begin
        segment_found = 1'b1;
        segment_next  = 2'(s);
      end
    end
  end

  // A capture reads its halves one after the other, all segments of the
  // first half it needs, then all of the second. A tile whose first half was
  // taken during the pass takes the segment with the tail row of that half
  // again, since the second encoder's tail bits are known only after it.
  assign capture_last_half = (capture_halves != 2'b11) || capture_issue_half;

  always_ff @(posedge engine_clk) begin
    if (rst || phase == IDLE || phase == LOAD) begin
      capture_busy    <= 1'b0;
      store_full      <= 1'b0;
      store_first     <= 1'b0;
      held_valid      <= 1'b0;
      precapture_done <= 1'b0;
    end else begin
      if (tile_transfer) begin
        held_valid  <= 1'b1;
        held_mode   <= store_mode;
        held_column <= store_column;
        store_full  <= 1'b0;
        store_first <= 1'b0;
      end
      if (capture_start) begin
        capture_busy                 <= 1'b1;
        capture_mode                 <= capture_start_mode;
        capture_halves               <= capture_start_halves;
        capture_needed               <= (capture_start_halves == 2'b11) ? {capture_segments, 1'b0}
                                      : {1'b0, capture_segments} + 6'(capture_start_halves == 2'b10);
        store_full                   <= 1'b0;
        if (capture_start_halves != 2'b10)
          store_first <= 1'b0;
        store_mode                   <= capture_start_mode;
        store_column                 <= capture_start_column;
        capture_issue_segment        <= (capture_start_halves == 2'b10) ? tail_segment_index : 5'd0;
        capture_issue_half           <= 1'b0;
        capture_retail               <= (capture_start_halves == 2'b10);
        capture_issue_done           <= 1'b0;
        capture_returned             <= 6'd0;
        if (precapture)
          precapture_done <= 1'b1;
      end else if (capture_busy) begin
        if (capture_grant || capture_synthetic) begin
          if (capture_retail) begin
            capture_retail        <= 1'b0;
            capture_issue_segment <= 5'd0;
            capture_issue_half    <= 1'b1;
          end else if (capture_issue_segment + 5'd1 == capture_segments) begin
            capture_issue_segment <= 5'd0;
            capture_issue_half    <= 1'b1;
            if (capture_last_half)
              capture_issue_done <= 1'b1;
          end else begin
            capture_issue_segment <= capture_issue_segment + 5'd1;
          end
        end
        if (tile_capture_valid)
          capture_returned <= capture_returned + 6'd1;
        if (capture_returned == capture_needed) begin
          capture_busy <= 1'b0;
          if (capture_halves == 2'b01 && capture_mode == PART_PARITY)
            store_first <= 1'b1;
          else
            store_full <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst || phase == IDLE || phase == LOAD) begin
      tile_state      <= TILE_IDLE;
      systematic_done <= 1'b0;
      parity_emitted  <= 1'b0;
      tile_mode       <= PART_SYSTEMATIC;
    end else begin
      case (tile_state)
        TILE_IDLE: begin
          if (tile_go) begin
            tile_mode    <= tile_mode_request;
            tile_segment <= 3'd0;
            tile_state   <= TILE_SEGMENT;
          end
        end
        TILE_SEGMENT: begin
          if (!segment_found) begin
            tile_state <= TILE_DONE;
            if (tile_mode == PART_SYSTEMATIC)
              systematic_done <= 1'b1;
            else
              parity_emitted <= 1'b1;
          end else if (pack_segment_ready && !pack_valid) begin
            tile_segment <= 3'(segment_next);
            tile_column  <= segment_column[segment_next];
            tile_budget  <= segment_budget[segment_next] + 15'(segment_drop[segment_next]);
            tile_state   <= TILE_START;
          end
        end
        TILE_START: begin
          tile_state <= TILE_COLUMN;
        end
        TILE_COLUMN: begin
          tile_chunk        <= 2'd0;
          tile_chunk_onehot <= 4'b0001;
          if (column_hit)
            tile_state <= TILE_EMIT;
        end
        TILE_EMIT: begin
          if (emit_ready) begin
            tile_budget <= budget_over ? 15'd0 : 15'(budget_left);
            if (chunk_final) begin
              tile_state   <= TILE_FLUSH;
              tile_segment <= tile_segment + 3'd1;
            end else if (chunk_is_last) begin
              tile_column <= tile_column + 5'd1;
              tile_state  <= TILE_COLUMN;
            end else begin
              tile_chunk        <= tile_chunk + 2'd1;
              tile_chunk_onehot <= {tile_chunk_onehot[2:0], 1'b0};
            end
          end
        end
        TILE_FLUSH: begin
          tile_state <= TILE_SEGMENT;
        end
        TILE_DONE: begin
          if (tile_go && tile_mode_request != tile_mode) begin
            tile_mode    <= tile_mode_request;
            tile_segment <= 3'd0;
            tile_state   <= TILE_SEGMENT;
          end
        end
        default: tile_state <= TILE_IDLE;
      endcase
    end
  end

  assign segment_begin = (tile_state == TILE_START);

  // The systematic segments go once the layout is known and the load is
  // over, the parity segments once the merge and the first encoder are done.
  // In a block of at most ten rows both tail holes of the second encoder can
  // fall in one packer word, and the packer patches one hole a word. Its
  // systematic columns wait for the chain, so the tile holds the final tail
  // bits. A load held up by refusals would otherwise let them start early.
  logic short_block;

  always_ff @(posedge engine_clk) begin
    short_block <= (rows <= 8'd10);
  end

  assign tile_mode_request = (phase == PARITY) ? PART_PARITY : PART_SYSTEMATIC;
  assign tile_go           = layout_ready
                             && ((phase == PARITY)
                                 || (phase >= PASS && tile_state == TILE_IDLE
                                     && (chain_done || !short_block)));

  turbo_packer u_packer (
    .clk           (clk),
    .rst           (rst || phase == IDLE),
    .scan_en       (scan_en),
    .segment_start (segment_begin),
    .segment_base  (segment_base[tile_segment[1:0]]),  // taken only in TILE_START, where tile_segment is
    .segment_drop  (segment_drop[tile_segment[1:0]]),  // segment_next and not the 3 that ends a mode
    .segment_ready (pack_segment_ready),
    .in_valid      (pack_valid),
    .in_ready      (pack_ready),
    .in_data       (pack_data),
    .in_count      (pack_count),
    .in_last       (pack_last),
    .in_hole       (pack_hole),
    .in_hole_index (pack_hole_index),
    .patch_valid   (chain_done),
    .patch_bits    (patch_bits),
    .borrow        (merge_return),
    .borrow_data   (selected),
    .borrow_turn   (merge_end),
    .borrow_result (pack_rotated),
    .holding       (pack_holding),
    .total_words   (total_words),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_addr     (word_addr),
    .word_data     (word_data),
    .word_last     (word_last),
    .idle          (pack_idle)
  );

  // ==========================================================================
  // Frontier
  // ==========================================================================

  // Parity words written before the rate matcher may read a half that is
  // still being filled
  localparam int STREAM_LEAD = 12;

  // Words written in layout order. A parity segment counts word by word; a
  // systematic segment only when complete, since its held words are written
  // last.
  logic [7:0] written [3];
  logic       word_taken;
  logic [1:0] word_segment;

  assign word_taken   = word_valid && word_ready;
  assign word_segment = (words[2] != 8'd0 && word_addr >= segment_base[2]) ? 2'd2
                      : (words[1] != 8'd0 && word_addr >= segment_base[1]) ? 2'd1 : 2'd0;

  always_ff @(posedge engine_clk) begin
    if (rst || job_accept) begin
      written[0] <= 8'd0;
      written[1] <= 8'd0;
      written[2] <= 8'd0;
      frontier     <= 8'd0;
      stream_ready <= 1'b0;
    end else begin
      if (word_taken)
        written[word_segment] <= written[word_segment] + 8'd1;  // word_segment is 0 to 2 by its select
      begin
        logic [7:0] reach;
        logic       open;
        reach = 8'd0;
        open  = 1'b1;
        for (int s = 0; s < 3; s++) begin
          if (open) begin
            if (written[s] == words[s]) begin
              reach = reach + words[s];
            end else begin
              if (segment_part[s] == PART_PARITY)
                reach = reach + written[s];
              open = 1'b0;
            end
          end
        end
        frontier <= layout_ready ? reach : 8'd0;
      end

      // The read may start once the parity fill is under way, since the
      // systematic segments are complete long before the first parity word
      begin
        logic [8:0] parity_written;
        parity_written = 9'd0;
        for (int s = 0; s < 3; s++) begin
          if (segment_part[s] == PART_PARITY)
            parity_written = parity_written + 9'(written[s]);
        end
        stream_ready <= layout_ready && (parity_written >= 9'(STREAM_LEAD) || frontier == total_words);
      end
    end
  end

  // ==========================================================================
  // Code-block buffer port
  // ==========================================================================

  // Requests leave from a register. A second-parity word is written in the
  // cycle after it is complete and has no holding register, so the buffer
  // may refuse only requests marked req_yield. These are the loads and the
  // captures of the parity phase, where no second-parity word can complete.
  // Priority: second-parity words, loader, merge, capture, first encoder.
  logic         issue_valid;
  logic         issue_write;
  logic [7:0]   issue_row;
  logic [2:0]   issue_bank;
  logic         issue_full_row;
  kind_t        issue_kind;
  logic         word_register_load;
  logic [127:0] word_register_next;
  logic [127:0] word_register;
  logic         req_full_row;

  assign issue_ready = !req_valid || req_ready;
  assign read_accept = req_valid && req_ready && !req_write;

  always_comb begin
    issue_valid        = 1'b0;
    issue_write        = 1'b0;
    issue_row          = {slot, 5'd0};
    issue_bank         = 3'b111;
    issue_full_row     = 1'b1;
    issue_kind         = KIND_NONE;
    word_register_load = 1'b0;
    word_register_next = selected_next;
    load_grant         = 1'b0;
    merge_grant        = 1'b0;
    capture_grant      = 1'b0;
    first_grant        = 1'b0;
    if (issue_ready) begin
      if (parity_write) begin
        issue_valid        = 1'b1;
        issue_write        = 1'b1;
        issue_row          = {slot, 1'b1, parity_row};
        issue_bank         = parity_bank;
        issue_full_row     = 1'b0;
        word_register_load = 1'b1;
      end else if (load_request) begin
        issue_valid = 1'b1;
        issue_kind  = KIND_LOAD;
        issue_row   = {slot, 5'(load_row + 5'(load_part))};
        load_grant  = 1'b1;
      end else if (merge_return) begin
        issue_valid        = 1'b1;
        issue_write        = 1'b1;
        issue_kind         = KIND_MERGE;
        issue_row          = {slot, 1'b1, merge_write_row};
        issue_bank         = merge_bank;
        issue_full_row     = 1'b0;
      end else if (merge_request) begin
        issue_valid        = 1'b1;
        issue_kind         = KIND_MERGE;
        issue_row          = {slot, 1'b1, merge_row};
        issue_full_row     = 1'b0;
        merge_grant        = 1'b1;
      end else if (capture_request) begin
        issue_valid   = 1'b1;
        issue_kind    = KIND_CAPTURE;
        issue_row     = {slot, capture_issue_half, 4'(capture_issue_segment)};
        capture_grant = 1'b1;
      end else if (first_request) begin
        issue_valid = 1'b1;
        issue_write = (first_phase == FIRST_WRITE);
        issue_kind  = KIND_FIRST;
        issue_row   = {slot, 1'b0, first_row};
        first_grant = 1'b1;
      end
    end

    // A merged word goes into the word register as its read returns, and
    // its write leaves in the same cycle. Neither a second-parity word nor
    // a load can take the port in the merge phase, and its requests are
    // never refused, so the write is always granted.
    if (merge_return) begin
      word_register_load = 1'b1;
      word_register_next = merge_result;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst)
      req_valid <= 1'b0;
    else if (issue_ready)
      req_valid <= issue_valid;
  end

  always_ff @(posedge engine_clk) begin
    if (issue_ready) begin
      req_write           <= issue_write;
      req_row             <= issue_row;
      req_bank            <= issue_bank;
      req_full_row        <= issue_full_row;
      req_kind            <= issue_kind;
      req_yield           <= (phase == LOAD) || (phase == PARITY);
      req_load_buffer     <= load_buffer;
      req_load_window     <= load_window;
      req_load_part       <= load_part;
      req_load_split      <= load_second && !load_part;
      req_load_bit        <= load_bit_now;
      req_load_batch      <= load_batch;
      req_load_mod7       <= load_base_mod7;
      req_capture_half    <= capture_issue_half;
      req_capture_segment <= capture_issue_segment;
      req_merge_window    <= merge_window;
      req_merge_address   <= merge_address;
    end
  end

  logic word_register_clk;

  clock_gate u_word_register_gate (
    .clk         (clk),
    .enable      (rst | word_register_load),
    .test_enable (scan_en),
    .gated_clk   (word_register_clk)
  );

  always_ff @(posedge word_register_clk) begin
    word_register <= word_register_next;
  end

  assign req_data = req_full_row ? row_buffer : {3{word_register}};

  // ==========================================================================
  // Ping-pong ports
  // ==========================================================================

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pp_ce[m]    = 1'b0;
      pp_we[m]    = 1'b0;
      pp_addr[m]  = 8'd0;
      pp_wdata[m] = load_row_data[m];
      if (phase == LOAD && load_writing) begin
        pp_ce[m]   = 1'b1;
        pp_we[m]   = 1'b1;
        pp_addr[m] = {1'b0, load_write_batch, load_write_pair};
      end else if (pass_issue && pass_row[0] == 1'(m)) begin
        pp_ce[m]   = 1'b1;
        pp_addr[m] = pass_row >> 1;
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      slot_free   <= 1'b0;
      count_start <= 1'b0;
    end else begin
      slot_free   <= 1'b0;
      count_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (job_valid) begin
            phase       <= SETUP;
            count_start <= 1'b1;
          end
        end
        SETUP: begin
          if (divide_done)
            phase <= LOAD;
        end
        LOAD: begin
          if (load_done)
            phase <= PASS;
        end
        // The chain needs only the window states, which are final once the
        // last step is read. The delayed second-parity words finish during
        // the chain, and the merge waits for them.
        PASS: begin
          if (pass_valid[1] && pass_last[1])
            phase <= CHAIN;
        end
        CHAIN: begin
          if (chain_done && &window_finished)
            phase <= MERGE;
        end
        MERGE: begin
          if (!merge_valid && merge_tag == 2'b00 && first_phase == FIRST_DONE && !req_valid && !parity_write)
            phase <= PARITY;
        end
        PARITY: begin
          // The engine's clock stops in IDLE, so no request may be left
          if (parity_emitted && pack_idle && !pack_valid && !capture_busy && !req_valid) begin
            phase     <= FINISH;
            slot_free <= 1'b1;
          end
        end
        FINISH: begin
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
