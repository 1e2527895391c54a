// ============================================================================
// rm_row_buffers.sv -- interleaver row buffers and chunk assembly
// ============================================================================

module rm_row_buffers #(
  parameter int ROWS = 10
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 start,
  input  logic [3:0]           rows,
  input  logic [15:0]          row_bits,
  input  logic                 last_cb,
  output logic                 block_done,
  output logic                 idle,

  input  logic                 issue_valid,
  input  logic [3:0]           issue_row,
  input  logic [8:0]           issue_length,
  output logic [ROWS-1:0][9:0] room,
  output logic [ROWS-1:0]      low,
  output logic [ROWS-1:0]      hungry,
  output logic [ROWS-1:0][ROWS-1:0] ahead,
  output logic [ROWS-1:0][5:0] tail,
  input  logic [ROWS-1:0]      fetched,

  input  logic                 data_valid,
  input  logic [3:0]           data_row,
  input  logic [5:0]           data_tail,
  input  logic [6:0]           data_offset,
  input  logic [6:0]           data_turn,
  input  logic [7:0]           data_end,
  input  logic [6:0]           data_resume,
  input  logic [7:0]           data_resume_end,
  input  logic [6:0]           data_resume_turn,
  input  logic [7:0]           data_length,
  input  logic [127:0]         read_data,

  input  logic                 chunk_ready,
  output logic                 chunk_valid,
  output logic [69:0]          chunk_data,
  output logic [6:0]           chunk_length,
  output logic                 chunk_cb_last,
  output logic                 chunk_tb_last
);

  // ==========================================================================
  // Geometry
  // ==========================================================================

  // Every lane that a row count leaves over extends a row. One and two rows
  // take three lanes a row, four rows two.
  function automatic logic [9:0] capacity(logic [3:0] row_count);
    case (row_count)
      4'd1, 4'd2: return 10'd768;
      4'd4:       return 10'd512;
      default:    return 10'd256;
    endcase
  endfunction

  // Streaming starts at the level that covers the reads in flight plus a
  // word, below the capacity of one, two and four rows, so that the first
  // beat does not wait for the extra lanes to fill
  function automatic logic [9:0] prime_level(logic [3:0] row_count);
    case (row_count)
      4'd1:    return 10'd704;
      4'd2:    return 10'd448;
      4'd4:    return 10'd320;
      default: return 10'd192;
    endcase
  endfunction

  // Rows that the spare lanes extend at six and eight rows
  function automatic logic long_row(logic [3:0] row_count, int row);
    return (row_count == 4'd6 && row < 4) || (row_count == 4'd8 && row < 2);
  endfunction

  function automatic logic [9:0] row_capacity(logic [3:0] row_count, int row);
    return long_row(row_count, row) ? 10'd512 : capacity(row_count);
  endfunction

  // Widest share of a chunk that the row gives, over the orders that use it
  function automatic int head_bits(int row);
    case (row)
      0:       return 64;
      1:       return 32;
      2, 3:    return 16;
      4, 5:    return 11;
      6, 7:    return 8;
      default: return 7;
    endcase
  endfunction

  function automatic logic [6:0] groups_per_chunk(logic [3:0] row_count);
    case (row_count)
      4'd1:    return 7'd64;
      4'd2:    return 7'd32;
      4'd4:    return 7'd16;
      4'd6:    return 7'd11;
      4'd8:    return 7'd8;
      default: return 7'd7;
    endcase
  endfunction

  function automatic logic [6:0] times_rows(logic [3:0] row_count, logic [6:0] groups);
    case (row_count)
      4'd1:    return groups;
      4'd2:    return {groups[5:0], 1'b0};
      4'd4:    return {groups[4:0], 2'b00};
      4'd6:    return {groups[4:0], 2'b00} + {groups[5:0], 1'b0};
      4'd8:    return {groups[3:0], 3'b000};
      default: return {groups[3:0], 3'b000} + {groups[5:0], 1'b0};
    endcase
  endfunction

  // Storage is ten lanes of four 64-bit words. Lane r is the start of row
  // r. With four rows or fewer lane r + 4 continues row r, and with one or
  // two rows lane r + 8 continues lane r + 4. The lanes that six and eight
  // rows leave over continue rows 0 to 3 (lanes 6 to 9) and rows 0 and 1
  // (lanes 8 and 9).
  localparam int LANE_WORDS = 4;
  localparam int LANE_BITS  = 64 * LANE_WORDS;

  // Block
  logic            active;
  logic            streaming;
  logic [3:0]      block_rows;
  logic [ROWS-1:0] row_active;
  logic [6:0]      block_groups;
  logic            block_tb_last;
  logic [15:0]     groups_rest;
  logic [6:0]      later_groups;
  logic [1:0]      sizing;
  logic [6:0]      chunk_groups;
  logic [6:0]      next_groups;
  logic [7:0]      two_chunks;
  logic            advance;
  logic [6:0]      group_bits;
  logic            final_chunk;
  logic            slot_free;
  logic            consume;
  logic [9:0]      low_room;
  logic [9:0]      full_level;
  logic [9:0]      taken_mark;
  logic [9:0]      kept_mark;
  logic [10:0]     in_flight;
  logic            chain_four;
  logic            chain_eight;
  logic            chain_six_rows;
  logic            chain_eight_rows;

  // Shared read offset and clearing
  logic [5:0]      offset;
  logic [5:0]      offset_after;
  logic            crossing;
  logic            word_shift;
  logic            drop_word;
  logic [2:0]      clear_count;
  logic            linked;

  // Alignment
  logic                  segment_valid;
  logic [127:0]          segment;
  logic [ROWS-1:0]       segment_pick;
  logic [5:0]            segment_tail;
  logic [7:0]            segment_length;
  logic [127:0]          read_window;
  logic [127:0]          read_masked;
  logic [127:0]          turn_stage [8];
  logic [127:0]          resume_window;
  logic [127:0]          resume_stage [8];
  logic [63:0]           above_tail;
  logic [191:0]          aligned;
  logic [3:0]            write_word;
  logic [1:0]            write_part;
  logic [1:0]            write_slot;
  logic [LANE_BITS-1:0]  rotated;

  // Lanes
  logic [LANE_BITS-1:0] lane_data    [ROWS];
  logic [LANE_BITS-1:0] lane_merged  [ROWS];
  logic [63:0]          lane_in      [ROWS];
  logic [3:0]           lane_row     [ROWS];
  logic [1:0]           lane_part    [ROWS];

  // Rows
  logic [9:0]      level     [ROWS];
  logic [63:0]     head      [ROWS];
  logic [ROWS-1:0] row_taken;
  logic [ROWS-1:0] row_kept;
  logic            all_ready;
  logic [ROWS-1:0] row_primed;
  logic [4:0]      urgency   [ROWS];

  // Chunk
  logic [69:0] interleaved [6];
  logic [69:0] chunk_mask;

  // ==========================================================================
  // Read data alignment
  // ==========================================================================

  // First stage keeps the bits of the segment and rotates them so that its
  // first bit sits at the row's tail position. The rotation is modulo 128,
  // so bits below the tail are the ones that belong in the third word. A
  // window may wrap past bit 127 into the low half, which then holds the
  // next word or, after a wrap of the buffer, word 0.
  assign read_window = data_end[7] ? (({128{1'b1}} << data_offset) | ~({128{1'b1}} << data_end[6:0]))
                                    : (({128{1'b1}} << data_offset) & ~({128{1'b1}} << data_end[6:0]));
  assign read_masked = read_data & read_window;
  assign turn_stage[0] = read_masked;

  // A read that meets the fillers or the end of the buffer resumes after
  // them in the same word pair. That piece has its own window and turns by
  // the skipped bits more, in a rotator beside the first.
  assign resume_window = data_resume_end[7] ? (({128{1'b1}} << data_resume) | ~({128{1'b1}} << data_resume_end[6:0]))
                                            : (({128{1'b1}} << data_resume) & ~({128{1'b1}} << data_resume_end[6:0]));
  assign resume_stage[0] = read_data & resume_window;

  for (genvar step = 0; step < 7; step++) begin : gen_turn
    localparam int STEP = 1 << step;

    assign turn_stage[step + 1]   = data_turn[step] ? {turn_stage[step][STEP-1:0], turn_stage[step][127:STEP]}
                                                    : turn_stage[step];
    assign resume_stage[step + 1] = data_resume_turn[step] ? {resume_stage[step][STEP-1:0], resume_stage[step][127:STEP]}
                                                           : resume_stage[step];
  end

  always_ff @(posedge clk) begin
    if (rst)
      segment_valid <= 1'b0;
    else
      segment_valid <= data_valid;
    segment        <= turn_stage[7] | resume_stage[7];
    segment_pick   <= ROWS'(1) << data_row;
    segment_tail   <= data_tail;
    segment_length <= data_length;
  end

  // Second stage places the segment above the row's valid bits. The bit
  // position within a 64-bit word was fixed when the read was chosen, so
  // the level only selects the word, given as a part of the row and a slot
  // in that lane. The segment is placed before this cycle's drop, which then
  // shifts it with the stored bits, so that the late drop only selects the
  // lane's next value. A row that drops its head word always holds data
  // above it, so the drop never takes a segment word.
  assign above_tail = {64{1'b1}} << segment_tail;
  assign aligned    = {segment[63:0] & ~above_tail, segment[127:64], segment[63:0] & above_tail};

  always_comb begin
    write_word = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (segment_pick[row])
        write_word = write_word | level[row][9:6];
    end
  end

  assign write_part = write_word[3:2];
  assign write_slot = write_word[1:0];

  // The three words of the segment, rotated to their slots
  always_comb begin
    for (int slot = 0; slot < LANE_WORDS; slot++) begin
      case ((slot + LANE_WORDS - int'(write_slot)) % LANE_WORDS)
        0:       rotated[64 * slot +: 64] = aligned[63:0];
        1:       rotated[64 * slot +: 64] = aligned[127:64];
        2:       rotated[64 * slot +: 64] = aligned[191:128];
        default: rotated[64 * slot +: 64] = '0;
      endcase
    end
  end

  // ==========================================================================
  // Shared offset and clearing
  // ==========================================================================

  // Every row gives the same number of bits to each chunk, so all rows read
  // at one offset and drop their first word when the offset passes 64. The
  // drop drives every row bit, so whether the next chunk passes 64 is worked
  // out a cycle ahead and the drop waits only on the consume.
  assign offset_after = offset + chunk_groups[5:0];
  assign word_shift   = consume && crossing;

  // The lanes are cleared by dropping words, not by a reset term on every
  // bit. A new block drops the two words that the last one may have left,
  // and after a reset the lanes drop one word a cycle until they are empty.
  // Lanes are not linked while clearing, so that words left in a lane of
  // the last block cannot move into the row that the lane now continues.
  assign drop_word = word_shift || (clear_count != '0);
  assign linked    = (clear_count == '0);
  assign idle      = !active && (clear_count == '0);

  always_ff @(posedge clk) begin
    if (rst)
      clear_count <= 3'(LANE_WORDS);
    else if (start)
      clear_count <= 3'd2;
    else if (clear_count != '0)
      clear_count <= clear_count - 3'd1;
  end

  // Lane links, fixed for the block
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_four       <= 1'b0;
      chain_eight      <= 1'b0;
      chain_six_rows   <= 1'b0;
      chain_eight_rows <= 1'b0;
    end else if (start) begin
      chain_four       <= (rows <= 4'd4);
      chain_eight      <= (rows <= 4'd2);
      chain_six_rows   <= (rows == 4'd6);
      chain_eight_rows <= (rows == 4'd8);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < ROWS; lane++) begin
      lane_row[lane]  = 4'(lane);
      lane_part[lane] = 2'd0;
      if (lane >= 4 && lane < 8 && chain_four) begin
        lane_row[lane]  = 4'(lane - 4);
        lane_part[lane] = 2'd1;
      end
      if (lane >= 8 && chain_eight) begin
        lane_row[lane]  = 4'(lane - 8);
        lane_part[lane] = 2'd2;
      end
      if (lane >= 6 && chain_six_rows) begin
        lane_row[lane]  = 4'(lane - 6);
        lane_part[lane] = 2'd1;
      end
      if (lane >= 8 && chain_eight_rows) begin
        lane_row[lane]  = 4'(lane - 8);
        lane_part[lane] = 2'd1;
      end
    end
  end

  for (genvar lane = 0; lane < ROWS; lane++) begin : gen_lane
    logic [LANE_WORDS-1:0] write_enable;
    logic [LANE_BITS-1:0]  write_mask;
    logic                  hit;

    // A segment covers three slots from the level, and wraps into the next
    // part of the row
    assign hit = segment_valid && segment_pick[lane_row[lane]];

    always_comb begin
      for (int slot = 0; slot < LANE_WORDS; slot++) begin
        write_enable[slot] = hit &&
          (((lane_part[lane] == write_part) && (slot >= int'(write_slot))) ||
           ((int'(lane_part[lane]) == int'(write_part) + 1) && (slot + 1 < int'(write_slot))));
        write_mask[64 * slot +: 64] = {64{write_enable[slot]}};
      end
    end

    // Bits above the level are kept at zero, so that a segment can be ORed in
    assign lane_merged[lane] = lane_data[lane] | (rotated & write_mask);

    if (lane < 2) begin : gen_linked_spare
      assign lane_in[lane] = !linked          ? '0 :
                             chain_four       ? lane_merged[lane + 4][63:0] :
                             chain_six_rows   ? lane_merged[lane + 6][63:0] :
                             chain_eight_rows ? lane_merged[lane + 8][63:0] : '0;
    end else if (lane < 4) begin : gen_linked
      assign lane_in[lane] = !linked          ? '0 :
                             chain_four       ? lane_merged[lane + 4][63:0] :
                             chain_six_rows   ? lane_merged[lane + 6][63:0] : '0;
    end else if (lane < 6) begin : gen_linked_eight
      assign lane_in[lane] = (linked && chain_eight) ? lane_merged[lane + 4][63:0] : '0;
    end else begin : gen_end
      assign lane_in[lane] = '0;
    end

    always_ff @(posedge clk) begin
      lane_data[lane] <= drop_word ? {lane_in[lane], lane_merged[lane][LANE_BITS-1:64]} : lane_merged[lane];
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    localparam int HEAD = head_bits(row);
    localparam int FULL = (row < 6) ? 11 : 7;

    logic       write;
    logic [9:0] level_in;
    logic       ready_taken;
    logic       ready_kept;

    logic [FULL+62:0] head_shift [7];
    logic [HEAD-1:0]  head_bits_out;

    assign write = segment_valid && segment_pick[row];

    // Counts of the row. Level is the end of its data with the used offset
    // included, and room is what is left after the reads in flight. Every
    // row takes the same bits, so the data held is level - offset and the
    // data held or in flight is capacity - room - offset.
    logic       issue;
    logic [9:0] room_kept;
    logic [9:0] room_dropped;
    logic [9:0] row_low_room;

    assign issue = issue_valid && (issue_row == 4'(row));

    // The flags are taken from the next room, a cycle sooner than from the
    // room register. Both outcomes of the drop are compared beside the sum,
    // so that the late drop only selects a flag.
    assign room_kept    = room[row] - (issue ? {1'b0, issue_length} : 10'd0);
    assign room_dropped = room_kept + 10'd64;
    assign row_low_room = long_row(block_rows, row) ? low_room + 10'd256 : low_room;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        level[row]     <= '0;
        room[row]      <= rst ? capacity(4'd1) : row_capacity(rows, row);
        low[row]       <= 1'b0;
        hungry[row]    <= 1'b0;
      end else begin
        level[row]     <= level[row]
                          + (write ? {2'b00, segment_length} : 10'd0)
                          - (word_shift ? 10'd64 : 10'd0);
        room[row]      <= word_shift ? room_dropped : room_kept;
        low[row]       <= word_shift ? (room_dropped > row_low_room) : (room_kept > row_low_room);
        hungry[row]    <= word_shift ? (room_dropped >= 10'd128) : (room_kept >= 10'd128);
      end
    end

    // Urgency is the room in 16-bit units, with a long row's room taken less
    // the 256 bits that it holds more, so that it ranks the rows by the data
    // held or in flight. Rooms of 496 bits and more rank alike, which keeps
    // the key at five bits.
    logic [9:0] ranked_room;

    assign ranked_room   = !long_row(block_rows, row) ? room_kept :
                           (room_kept[9:8] != 2'b00)  ? room_kept - 10'd256 : 10'd0;
    assign urgency[row]  = ranked_room[9] ? 5'd31 : ranked_room[8:4];

    // Room is a multiple of 64 less the reads, so the next read lands at
    // the negated room within a word
    assign tail[row] = 6'(-room[row]);

    // Readiness for the next chunk, worked out for both outcomes of this
    // cycle's chunk so that the late consume only picks one
    assign level_in = level[row] + (write ? {2'b00, segment_length} : 10'd0);

    assign ready_taken = !rst && !start && (level_in >= taken_mark);
    assign ready_kept  = !rst && !start && (level_in >= kept_mark);

    // Head shift, widest step first, so that each step keeps only the bits
    // that can still reach the head. It covers the bits that six or ten
    // rows use, whose chunks start at any offset.
    assign head_shift[0] = lane_data[row][FULL+62:0];

    for (genvar step = 0; step < 6; step++) begin : gen_head_shift
      assign head_shift[step + 1] = offset[5 - step] ? (head_shift[step] >> (32 >> step)) : head_shift[step];
    end

    assign head_bits_out[FULL-1:0] = head_shift[6][FULL-1:0];

    // Chunks are whole until the last of a block, so with one, two, four or
    // eight rows the offset stays a multiple of 64, 32, 16 or 8. The upper
    // head bits serve only those orders and shift only by such multiples.
    for (genvar i = FULL; i < HEAD; i++) begin : gen_head_coarse
      localparam logic [5:0] COARSE = (i < 8)  ? 6'b111000 :
                                      (i < 16) ? 6'b110000 :
                                      (i < 32) ? 6'b100000 : 6'b000000;

      assign head_bits_out[i] = lane_data[row][i + int'(offset & COARSE)];
    end

    assign head[row]       = 64'(head_bits_out);
    assign row_taken[row]  = !row_active[row] || ready_taken;
    assign row_kept[row]   = !row_active[row] || ready_kept;
    assign row_primed[row] = !row_active[row] ||
                             (fetched[row] ? (in_flight == '0) : (level[row] >= full_level));
  end

  // Row order by urgency, registered from the rooms after this cycle's read.
  // A drop adds the same word to every room, which leaves the order as it
  // is away from the clamped ends of the key, so it is taken before the drop.
  // Row i is ahead of row j (i < j) when its urgency is at least that of j.
  logic [ROWS-1:0][ROWS-1:0] ahead_next;

  for (genvar i = 0; i < ROWS; i++) begin : g_ahead
    for (genvar j = 0; j < ROWS; j++) begin : g_other
      if (j > i) begin : g_below
        assign ahead_next[i][j] = (urgency[i] >= urgency[j]);
      end else begin : g_unused
        assign ahead_next[i][j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    ahead <= ahead_next;

  // ==========================================================================
  // Chunk assembly
  // ==========================================================================

  // Chunk bit g * Qm + j is bit g of row j, TS 38.212, section 5.4.2.2
  for (genvar k = 0; k < 70; k++) begin : gen_chunk
    if (k < 64) begin : gen_narrow
      assign interleaved[0][k] = head[0][k];
      assign interleaved[1][k] = head[k % 2][k / 2];
      assign interleaved[2][k] = head[k % 4][k / 4];
      assign interleaved[4][k] = head[k % 8][k / 8];
    end else begin : gen_wide
      assign interleaved[0][k] = 1'b0;
      assign interleaved[1][k] = 1'b0;
      assign interleaved[2][k] = 1'b0;
      assign interleaved[4][k] = 1'b0;
    end
    if (k < 66) begin : gen_six
      assign interleaved[3][k] = head[k % 6][k / 6];
    end else begin : gen_six_pad
      assign interleaved[3][k] = 1'b0;
    end
    assign interleaved[5][k] = head[k % 10][k / 10];
  end

  assign chunk_mask = ~({70{1'b1}} << group_bits);

  // The chunk waits in a register for the output packer
  assign slot_free = !chunk_valid || chunk_ready;
  assign consume   = streaming && all_ready && slot_free;

  // A row may read part of a word while its data held or in flight stays
  // below the capacity less one word, which is room + offset > 64. A row that
  // a spare lane extends uses the bound of the 256-bit rows, so it reads
  // whole words and leaves the port to them.
  assign low_room = 10'd64 - {4'b0, offset};

  // The capacity is decoded from the block's row count rather than held.
  // Synthesis took a register loaded only from the capacity table for a
  // state machine and recoded it, and sign-off's rtl check then could not
  // pair the streaming flag that it feeds.
  assign full_level = prime_level(block_rows) + {4'b0, offset};

  // Bits read but not yet written, over every row. A row that has read all
  // its bits is primed once nothing is in flight for any row.
  always_ff @(posedge clk) begin
    if (rst || start)
      in_flight <= '0;
    else
      in_flight <= in_flight
                   + (issue_valid ? {2'b00, issue_length} : 11'd0)
                   - (segment_valid ? {3'b000, segment_length} : 11'd0);
  end

  // Data held must reach the chunks' groups, counted from the level
  assign taken_mark = {2'b00, two_chunks} + {4'b0, offset};
  assign kept_mark  = {3'b000, chunk_groups} + {4'b0, offset};

  // The rows' readiness is joined before the register, so that the consume
  // that drives every lane bit starts at one flop. The late consume only
  // picks between the two joined outcomes.
  always_ff @(posedge clk) begin
    all_ready <= consume ? &row_taken : &row_kept;
  end

  always_ff @(posedge clk) begin
    if (rst)
      chunk_valid <= 1'b0;
    else if (consume)
      chunk_valid <= 1'b1;
    else if (chunk_ready)
      chunk_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      case (block_rows)
        4'd1:    chunk_data <= interleaved[0] & chunk_mask;
        4'd2:    chunk_data <= interleaved[1] & chunk_mask;
        4'd4:    chunk_data <= interleaved[2] & chunk_mask;
        4'd6:    chunk_data <= interleaved[3] & chunk_mask;
        4'd8:    chunk_data <= interleaved[4] & chunk_mask;
        default: chunk_data <= interleaved[5] & chunk_mask;
      endcase
      chunk_length  <= group_bits;
      chunk_cb_last <= final_chunk;
      chunk_tb_last <= final_chunk && block_tb_last;
    end
  end

  // ==========================================================================
  // Block sequence
  // ==========================================================================

  // The current chunk, the one after it and the groups behind both are kept
  // in registers, so that the readiness compare starts at flops. The first
  // two sizes are shifted in during the two cycles after the start, before
  // any row can be primed.
  assign later_groups = (groups_rest < {9'b0, block_groups}) ? groups_rest[6:0] : block_groups;
  assign advance      = consume || (sizing != '0);

  // Streaming starts once every row is full or holds all its bits, so the
  // block then leaves without a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      streaming  <= 1'b0;
      block_done <= 1'b0;
      block_rows <= 4'd1;
      row_active <= ROWS'(1);
      offset     <= '0;
      crossing   <= 1'b0;
      sizing     <= '0;
    end else begin
      block_done <= 1'b0;

      if (start) begin
        active        <= 1'b1;
        streaming     <= 1'b0;
        block_rows    <= rows;
        row_active    <= (ROWS'(1) << rows) - ROWS'(1);
        block_groups  <= groups_per_chunk(rows);
        block_tb_last <= last_cb;
        groups_rest   <= row_bits;
        chunk_groups  <= '0;
        next_groups   <= '0;
        offset        <= '0;
        sizing        <= 2'd2;
      end else if (sizing != '0) begin
        sizing <= sizing - 2'd1;
      end

      if (active && !streaming && (&row_primed))
        streaming <= 1'b1;

      if (advance && !start) begin
        chunk_groups <= next_groups;
        next_groups  <= later_groups;
        groups_rest  <= groups_rest - {9'b0, later_groups};
        two_chunks   <= {1'b0, next_groups} + {1'b0, later_groups};
        group_bits   <= times_rows(block_rows, next_groups);
        final_chunk  <= (later_groups == '0);
        if (sizing != '0)
          crossing <= (next_groups >= 7'd64);
        else
          crossing <= ({1'b0, offset_after} + next_groups) >= 7'd64;
      end

      if (consume) begin
        offset <= offset_after;
        if (final_chunk) begin
          active     <= 1'b0;
          streaming  <= 1'b0;
          block_done <= 1'b1;
        end
      end
    end
  end

endmodule
