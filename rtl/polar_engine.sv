// ============================================================================
// polar_engine.sv -- NR polar encoder for DCI
// ============================================================================

module polar_engine
  import enc_pkg::*;
  import polar_constants_pkg::*;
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
  output logic         col_valid,
  input  logic         col_ready,
  output logic [383:0] col_data,
  output logic [8:0]   col_bits,
  output logic         col_last,

  output logic         slot_free,
  output logic [2:0]   slot_index,

  input  logic         fe_polar_popped,
  output logic         mask_commit_pending,
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [5:0]   commit_index,
  input  logic         commit_pair,
  input  logic [511:0] commit_data,

  output logic         busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PAYLOAD_BITS  = 140;
  localparam int CRC_BITS      = 24;
  localparam int LANES         = 4;
  localparam int WINDOWS       = IL_MAX_BITS / LANES;
  localparam int SLOT_BITS     = 16;
  localparam int SLOTS         = 32;
  localparam int CODE_BITS     = SLOT_BITS * SLOTS;
  localparam int STAGES        = 9;
  localparam int FIFO_BITS     = 16;
  localparam int SETTLE_CYCLES = 4;

  localparam logic [23:0] CRC24C_POLY = 24'hB2B117;

  function automatic logic [23:0] crc_step(input logic [23:0] state, input logic bit_in);
    logic feedback;
    feedback = state[23] ^ bit_in;
    return {state[22:0], 1'b0} ^ (feedback ? CRC24C_POLY : 24'd0);
  endfunction

  function automatic logic [23:0] crc_after_ones();
    logic [23:0] state;
    state = '0;
    for (int i = 0; i < CRC_BITS; i++)
      state = crc_step(state, 1'b1);
    return state;
  endfunction

  // The 24 leading ones of TS 38.212, section 7.3.2 are folded into the start value
  localparam logic [23:0] CRC_START = crc_after_ones();

  // ==========================================================================
  // State and clock gates
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    CHECKSUM,
    PLACE,
    TRANSFORM,
    GRANT,
    SEND
  } state_t;

  state_t state;
  logic   engine_clk;
  logic   transform_clk;
  logic   push_slot;
  logic   shift_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | job_valid | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (rst | push_slot | shift_pending | (state == TRANSFORM)),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic [2:0]  job_slot;
  logic [7:0]  job_a;
  logic [7:0]  job_offset;
  logic [15:0] job_rnti;
  logic [5:0]  job_mask;
  logic [3:0]  job_log2n;
  logic        job_accept;

  assign job_ready  = (state == IDLE) & ~rst;
  assign job_accept = job_valid & job_ready;

  always_ff @(posedge engine_clk) begin
    if (job_accept) begin
      job_slot   <= job.slot;
      job_a      <= job.a;
      job_offset <= 8'(PAYLOAD_BITS) - job.a;
      job_rnti   <= job.rnti;
      job_mask   <= job.mask;
      job_log2n  <= job.log2n;
    end
  end

  // Sub-block size N/32 and positions placed per cycle
  logic [4:0] slot_size;
  logic [2:0] step_size;
  logic [9:0] code_length;

  always_comb begin
    case (job_log2n)
      4'd5:    slot_size = 5'd1;
      4'd6:    slot_size = 5'd2;
      4'd7:    slot_size = 5'd4;
      4'd8:    slot_size = 5'd8;
      default: slot_size = 5'd16;
    endcase
    step_size   = (slot_size >= 5'd4) ? 3'd4 : slot_size[2:0];
    code_length = {slot_size, 5'd0};
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [7:0] remaining;
  logic [9:0] position;
  logic [9:0] fetch_position;
  logic [3:0] transform_stage;
  logic [5:0] chunk;
  logic       place_done;
  logic       send_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:      if (job_accept) state <= FETCH;
        FETCH:     if (req_ready) state <= LOAD;
        LOAD:      if (rd_valid) state <= CHECKSUM;
        CHECKSUM:  if (remaining == 8'd0) state <= PLACE;
        PLACE:     if (place_done) state <= TRANSFORM;
        TRANSFORM: if (transform_stage == 4'(STAGES - 1)) state <= GRANT;
        GRANT:     if (fill_grant && fill_family == FAMILY_POLAR) state <= SEND;
        SEND:      if (send_done) state <= IDLE;
        default:   state <= IDLE;
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Payload request
  assign req_valid = (state == FETCH);
  assign req_write = 1'b0;
  assign req_row   = {job_slot, 5'd0};
  assign req_data  = '0;

  // Slot release once the payload row is held
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= (state == LOAD) & rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_index <= job_slot;
  end

  // ==========================================================================
  // CRC24C with RNTI, TS 38.212 section 7.3.2
  // ==========================================================================

  logic [PAYLOAD_BITS-1:0] payload;
  logic [23:0]             crc_state;
  logic [23:0]             crc_next;

  always_comb begin
    crc_next = crc_state;
    if (remaining >= 8'd8) begin
      for (int i = 0; i < 8; i++)
        crc_next = crc_step(crc_next, payload[i]);
    end else begin
      crc_next = crc_step(crc_state, payload[0]);
    end
  end

  // The payload rotates right by A in total, which leaves a_0 .. a_A-1
  // right-aligned below the CRC bits as the input interleaver expects.
  always_ff @(posedge engine_clk) begin
    if (state == LOAD && rd_valid) begin
      payload   <= rd_data[PAYLOAD_BITS-1:0];
      crc_state <= CRC_START;
    end else if (state == CHECKSUM && remaining >= 8'd8) begin
      payload   <= {payload[7:0], payload[PAYLOAD_BITS-1:8]};
      crc_state <= crc_next;
    end else if (state == CHECKSUM && remaining != 8'd0) begin
      payload   <= {payload[0], payload[PAYLOAD_BITS-1:1]};
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      remaining <= job_a;
    end else if (state == CHECKSUM && remaining >= 8'd8) begin
      remaining <= remaining - 8'd8;
    end else if (state == CHECKSUM && remaining != 8'd0) begin
      remaining <= remaining - 8'd1;
    end
  end

  // ==========================================================================
  // Input interleaver, TS 38.212 section 5.3.1.1
  // ==========================================================================

  // Bit 164 - K + i holds c_i. Pattern entry m is used when its value is at
  // least 164 - K, and then selects the bit of this vector that it names.
  logic [IL_MAX_BITS-1:0] info_vector;
  logic [IL_MAX_BITS-1:0] permuted;
  logic [23:0]            parity;

  assign parity = crc_state ^ {8'd0, job_rnti};

  always_comb begin
    info_vector[PAYLOAD_BITS-1:0] = payload;
    for (int k = 0; k < CRC_BITS; k++)
      info_vector[PAYLOAD_BITS + k] = parity[CRC_BITS - 1 - k];
  end

  always_comb begin
    for (int m = 0; m < IL_MAX_BITS; m++)
      permuted[m] = info_vector[input_interleaver(8'(m))];
  end

  // Four pattern entries a cycle, compacted into a staging register
  logic [5:0]       window;
  logic             window_done;
  logic [LANES-1:0] window_bits;
  logic [LANES-1:0] window_used;
  logic [LANES-1:0] compact_bits;
  logic [2:0]       compact_count;
  logic             stage_valid;
  logic [LANES-1:0] stage_bits;
  logic [2:0]       stage_count;
  logic             stage_advance;
  logic             push_enable;
  logic             interleave_done;
  logic [4:0]       fifo_level;

  always_comb begin
    window_bits = permuted[LANES * window +: LANES];
    for (int j = 0; j < LANES; j++)
      window_used[j] = input_interleaver(8'(LANES * window + j)) >= job_offset;
  end

  always_comb begin
    compact_bits  = '0;
    compact_count = '0;
    for (int j = 0; j < LANES; j++) begin
      if (window_used[j]) begin
        compact_bits[compact_count[1:0]] = window_bits[j];
        compact_count = compact_count + 3'd1;
      end
    end
  end

  assign push_enable     = stage_valid & (fifo_level <= 5'(FIFO_BITS - LANES));
  assign stage_advance   = (state == PLACE) & ~window_done & (~stage_valid | push_enable);
  assign interleave_done = window_done & ~stage_valid;

  always_ff @(posedge clk) begin
    if (rst || state == CHECKSUM) begin
      window      <= '0;
      window_done <= 1'b0;
      stage_valid <= 1'b0;
    end else if (stage_advance) begin
      stage_valid <= 1'b1;
      if (window == 6'(WINDOWS - 1))
        window_done <= 1'b1;
      else
        window <= window + 6'd1;
    end else if (push_enable) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (stage_advance) begin
      stage_bits  <= compact_bits;
      stage_count <= compact_count;
    end
  end

  // ==========================================================================
  // Bit FIFO between interleaver and placement
  // ==========================================================================

  logic [FIFO_BITS-1:0] fifo_bits;
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [LANES-1:0]     fifo_head;
  logic [2:0]           pop_count;
  logic                 place_step;

  always_ff @(posedge engine_clk) begin
    for (int entry = 0; entry < FIFO_BITS; entry++) begin
      logic [3:0] offset;
      offset = 4'(entry) - write_pointer;
      if (push_enable && {1'b0, offset} < {2'b0, stage_count})
        fifo_bits[entry] <= stage_bits[offset[1:0]];
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++)
      fifo_head[j] = fifo_bits[read_pointer + 4'(j)];
  end

  always_ff @(posedge clk) begin
    if (rst || state == CHECKSUM) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_level    <= '0;
    end else begin
      if (push_enable)
        write_pointer <= write_pointer + {1'b0, stage_count};
      if (place_step)
        read_pointer <= read_pointer + {1'b0, pop_count};
      fifo_level <= fifo_level
                  + (push_enable ? {2'b0, stage_count} : 5'd0)
                  - (place_step  ? {2'b0, pop_count}  : 5'd0);
    end
  end

  // ==========================================================================
  // Frozen mask table
  // ==========================================================================

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_SETTLE,
    COMMIT_WAIT,
    COMMIT_LOW,
    COMMIT_HIGH,
    COMMIT_DONE
  } commit_state_t;

  commit_state_t commit_state;
  logic [1:0]    settle_count;
  logic [5:0]    outstanding;
  logic          commit_writing;
  logic          mask_request;
  logic          mask_second;
  logic          mask_issue;
  logic          mask_last_read;
  logic [1:0]    mask_pipe;
  logic          mask_valid;
  logic          fetch_enable;
  logic          mask_ce;
  logic          mask_we;
  logic [5:0]    mask_addr;
  logic [255:0]  mask_wdata;
  logic [255:0]  mask_rdata;

  assign commit_writing = (commit_state == COMMIT_LOW) | (commit_state == COMMIT_HIGH);
  assign mask_issue     = mask_request & ~commit_writing;
  assign mask_last_read = (job_log2n != 4'd9) | mask_second;

  assign mask_ce    = commit_writing | mask_issue;
  assign mask_we    = commit_writing;
  assign mask_addr  = (commit_state == COMMIT_HIGH) ? commit_index + 6'd1
                    : commit_writing                ? commit_index
                    :                                 job_mask + {5'd0, mask_second};
  assign mask_wdata = (commit_state == COMMIT_HIGH) ? commit_data[511:256] : commit_data[255:0];

  sram_mask u_mask (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mask_ce),
    .we      (mask_we),
    .addr    (mask_addr),
    .wdata   (mask_wdata),
    .rdata   (mask_rdata)
  );

  // One row for N up to 256, rows mask and mask+1 for N = 512
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_request <= 1'b0;
      mask_second  <= 1'b0;
      mask_pipe    <= '0;
      mask_valid   <= 1'b0;
    end else begin
      mask_pipe <= {mask_pipe[0], mask_issue};
      if (job_accept) begin
        mask_request <= 1'b1;
        mask_second  <= 1'b0;
        mask_valid   <= 1'b0;
      end else if (fetch_enable && job_log2n == 4'd9 && fetch_position == 10'd252) begin
        mask_request <= 1'b1;
        mask_second  <= 1'b1;
        mask_valid   <= 1'b0;
      end else begin
        if (mask_issue)
          mask_request <= 1'b0;
        if (mask_pipe[1])
          mask_valid <= 1'b1;
      end
    end
  end

  // Popped polar descriptors whose blocks have not yet read their mask
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {5'd0, fe_polar_popped} - {5'd0, mask_issue & mask_last_read};
    end
  end

  // Commit, held back until every popped block has read its mask. A pop in
  // the cycle before pending rose is counted a cycle late, so the count is
  // trusted only after SETTLE_CYCLES.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state        <= COMMIT_IDLE;
      mask_commit_pending <= 1'b0;
      settle_count        <= '0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_valid) begin
            commit_state        <= COMMIT_SETTLE;
            mask_commit_pending <= 1'b1;
            settle_count        <= 2'(SETTLE_CYCLES - 1);
          end
        end
        COMMIT_SETTLE: begin
          settle_count <= settle_count - 2'd1;
          if (settle_count == 2'd0)
            commit_state <= COMMIT_WAIT;
        end
        COMMIT_WAIT: begin
          if (outstanding == 6'd0 && !mask_request)
            commit_state <= COMMIT_LOW;
        end
        COMMIT_LOW: begin
          if (commit_pair)
            commit_state <= COMMIT_HIGH;
          else
            commit_state <= COMMIT_DONE;
        end
        COMMIT_HIGH: begin
          commit_state <= COMMIT_DONE;
        end
        default: begin
          commit_state        <= COMMIT_IDLE;
          mask_commit_pending <= 1'b0;
        end
      endcase
    end
  end

  assign commit_ready = (commit_state == COMMIT_DONE);

  // ==========================================================================
  // Placement into the non-frozen positions
  // ==========================================================================

  // Positions are taken in order, up to four a cycle. Sub-block k of
  // N/32 positions is assembled into the top N/32 bits of a 16-bit slot, so
  // that the transform and the sub-block interleaver see the same slot
  // layout for every N.
  logic [9:0]           position_next;
  logic                 position_done;
  logic [LANES-1:0]     take;
  logic [LANES-1:0]     u_bits;
  logic [SLOT_BITS-1:0] assembler;

  // Mask bits run one step ahead through a two-entry queue, which keeps the
  // 64-way row select out of the placement loop and lets the second row of
  // N = 512 be read while the queue still holds the end of the first.
  logic [9:0]       fetch_next;
  logic             fetch_done;
  logic [3:0]       fetched_lanes;
  logic [LANES-1:0] mask_queue [2];
  logic [1:0]       queue_count;

  always_comb begin
    fetched_lanes = mask_rdata[{fetch_position[7:2], 2'b00} +: 4] >> fetch_position[1:0];
    fetch_next    = fetch_position + {7'd0, step_size};
  end

  assign fetch_enable = (state == PLACE) & ~fetch_done & mask_valid & (queue_count != 2'd2);

  always_ff @(posedge clk) begin
    if (rst || state == CHECKSUM) begin
      fetch_position <= '0;
      fetch_done     <= 1'b0;
      queue_count    <= '0;
    end else begin
      if (fetch_enable) begin
        fetch_position <= fetch_next;
        fetch_done     <= (fetch_next == code_length);
      end
      if (fetch_enable && !place_step)
        queue_count <= queue_count + 2'd1;
      else if (place_step && !fetch_enable)
        queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fetch_enable && place_step)
      mask_queue[0] <= fetched_lanes;
    else if (fetch_enable)
      mask_queue[queue_count[0]] <= fetched_lanes;
    else if (place_step)
      mask_queue[0] <= mask_queue[1];
  end

  always_comb begin
    pop_count = '0;
    u_bits    = '0;
    for (int j = 0; j < LANES; j++) begin
      take[j] = (3'(j) < step_size) & ~mask_queue[0][j];
      if (take[j]) begin
        u_bits[j] = fifo_head[pop_count[1:0]];
        pop_count = pop_count + 3'd1;
      end
    end
  end

  assign position_next = position + {7'd0, step_size};
  assign place_step    = (state == PLACE) & ~position_done & (queue_count != 2'd0)
                       & (interleave_done | (fifo_level >= 5'(LANES)));
  assign place_done    = position_done & ~push_slot;

  always_ff @(posedge clk) begin
    if (rst || state == CHECKSUM) begin
      position      <= '0;
      position_done <= 1'b0;
      push_slot     <= 1'b0;
    end else begin
      push_slot <= place_step & ((position_next & {5'd0, slot_size - 5'd1}) == 10'd0);
      if (place_step) begin
        position      <= position_next;
        position_done <= (position_next == code_length);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (place_step) begin
      case (step_size)
        3'd1:    assembler <= {u_bits[0],   assembler[SLOT_BITS-1:1]};
        3'd2:    assembler <= {u_bits[1:0], assembler[SLOT_BITS-1:2]};
        default: assembler <= {u_bits,      assembler[SLOT_BITS-1:4]};
      endcase
    end
  end

  // ==========================================================================
  // Arikan transform, one stage a cycle
  // ==========================================================================

  // Each stage combines neighbour pairs and rotates the index right by one
  // bit, so nine identical stages give the 512-point transform. A shorter
  // code in the top N/32 bits of every slot comes out in the same bits.
  logic [CODE_BITS-1:0] code;
  logic [CODE_BITS-1:0] butterfly;
  logic [CODE_BITS-1:0] transform_next;

  always_comb begin
    for (int i = 0; i < CODE_BITS; i += 2) begin
      butterfly[i]     = code[i] ^ code[i + 1];
      butterfly[i + 1] = code[i + 1];
    end
    for (int i = 0; i < CODE_BITS; i++)
      transform_next[(i >> 1) | ((i & 1) << (STAGES - 1))] = butterfly[i];
  end

  always_ff @(posedge transform_clk) begin
    if (push_slot || shift_pending)
      code <= {assembler, code[CODE_BITS-1:SLOT_BITS]};
    else
      code <= transform_next;
  end

  always_ff @(posedge clk) begin
    if (state == TRANSFORM)
      transform_stage <= transform_stage + 4'd1;
    else
      transform_stage <= '0;
  end

  // ==========================================================================
  // Sub-block interleaver and column output, TS 38.212 section 5.4.1.1
  // ==========================================================================

  // Sub-blocks leave in interleaved order from four fixed slots of the code
  // register, which shifts down one slot after some of them. The shift is
  // a cycle late to keep col_ready off the transform gate's enable, so a
  // read in that cycle takes the slot above its tap.
  logic [SLOT_BITS-1:0]         tap_slot [SUBBLOCK_TAPS];
  logic [SUBBLOCK_TAP_BITS:0]   step;
  logic [4:0]                   step_index;
  logic [SUBBLOCK_TAP_BITS-1:0] read_tap;
  logic                         read_shift;
  logic [SLOT_BITS-1:0]         selected_slot;
  logic [SLOT_BITS-1:0]         chunk_bits;
  logic [SLOT_BITS-1:0]         col_chunk;
  logic                         chunk_load;

  assign step_index             = chunk[4:0] + 5'd1;
  assign {read_shift, read_tap} = step;

  always_comb begin
    for (int t = 0; t < SUBBLOCK_TAPS; t++)
      tap_slot[t] = shift_pending ? code[SLOT_BITS * (subblock_tap(SUBBLOCK_TAP_BITS'(t)) + 1) +: SLOT_BITS]
                                  : code[SLOT_BITS * subblock_tap(SUBBLOCK_TAP_BITS'(t)) +: SLOT_BITS];
    selected_slot = tap_slot[read_tap];
    case (job_log2n)
      4'd5:    chunk_bits = {15'd0, selected_slot[15]};
      4'd6:    chunk_bits = {14'd0, selected_slot[15:14]};
      4'd7:    chunk_bits = {12'd0, selected_slot[15:12]};
      4'd8:    chunk_bits = {8'd0,  selected_slot[15:8]};
      default: chunk_bits = selected_slot;
    endcase
  end

  assign chunk_load = (state == SEND) & (~col_valid | col_ready) & ~chunk[5];
  assign send_done  = col_valid & col_ready & col_last;

  always_ff @(posedge clk) begin
    if (rst)
      shift_pending <= 1'b0;
    else
      shift_pending <= chunk_load & read_shift;
  end

  // The next step is looked up from the counter ahead of its load, so
  // col_ready only enables the step register
  always_ff @(posedge clk) begin
    if (rst || state != SEND)
      step <= SUBBLOCK_STEPS[SUBBLOCK_TAP_BITS:0];
    else if (chunk_load)
      step <= SUBBLOCK_STEPS[(SUBBLOCK_TAP_BITS + 1) * step_index +: SUBBLOCK_TAP_BITS + 1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_last  <= 1'b0;
      chunk     <= '0;
    end else if (state != SEND) begin
      col_valid <= 1'b0;
      col_last  <= 1'b0;
      chunk     <= '0;
    end else if (chunk_load) begin
      col_valid <= 1'b1;
      col_last  <= (chunk == 6'(SLOTS - 1));
      chunk     <= chunk + 6'd1;
    end else if (col_ready) begin
      col_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (chunk_load)
      col_chunk <= chunk_bits;
  end

  assign col_data = {{(384 - SLOT_BITS){1'b0}}, col_chunk};
  assign col_bits = {4'd0, slot_size};

endmodule
