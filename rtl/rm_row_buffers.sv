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
  output logic [ROWS-1:0][5:0] tail,
  input  logic [ROWS-1:0]      fetched,

  input  logic                 data_valid,
  input  logic [3:0]           data_row,
  input  logic [5:0]           data_tail,
  input  logic [6:0]           data_offset,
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

  // A row holds the bits in flight for it plus a word of room. Row 0 alone
  // carries the stream without interleaving and row 1 half of it.
  function automatic int capacity(int row);
    case (row)
      0:       return 768;
      1:       return 576;
      2, 3:    return 384;
      default: return 320;
    endcase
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

  localparam int PLACE_BITS = capacity(0);

  // Block
  logic        active;
  logic        streaming;
  logic [3:0]  block_rows;
  logic [6:0]  block_groups;
  logic        block_tb_last;
  logic [15:0] groups_left;
  logic [15:0] groups_after;
  logic [6:0]  chunk_groups;
  logic [6:0]  next_groups;
  logic [7:0]  two_chunks;
  logic [6:0]  group_bits;
  logic        final_chunk;
  logic        slot_free;
  logic        consume;
  logic [9:0]  low_mark;

  // Shared read offset and clearing
  logic [5:0]  offset;
  logic [5:0]  offset_after;
  logic        crossing;
  logic        word_shift;
  logic        drop_word;
  logic [3:0]  clear_count;

  // Alignment
  logic                  segment_valid;
  logic [127:0]          segment;
  logic [3:0]            segment_row;
  logic [5:0]            segment_tail;
  logic [7:0]            segment_length;
  logic [127:0]          length_mask;
  logic [191:0]          aligned;
  logic [PLACE_BITS-1:0] placed;

  // Rows
  logic [9:0]      level     [ROWS];
  logic [9:0]      stored    [ROWS];
  logic [9:0]      committed [ROWS];
  logic [63:0]     head      [ROWS];
  logic [ROWS-1:0] row_ready;
  logic [ROWS-1:0] row_primed;

  // Chunk
  logic [69:0] interleaved [6];
  logic [69:0] chunk_mask;

  // ==========================================================================
  // Read data alignment
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 128; i++)
      length_mask[i] = (8'(i) < data_length);
  end

  // First stage drops the bits ahead of the segment
  always_ff @(posedge clk) begin
    if (rst)
      segment_valid <= 1'b0;
    else
      segment_valid <= data_valid;
    segment        <= (read_data >> data_offset) & length_mask;
    segment_row    <= data_row;
    segment_tail   <= data_tail;
    segment_length <= data_length;
  end

  // Second stage places the segment above the row's valid bits. The bit
  // position within a 64-bit word was fixed when the read was chosen, so
  // the level only selects the word.
  assign aligned = {64'b0, segment} << segment_tail;
  assign placed  = {{(PLACE_BITS - 192){1'b0}}, aligned} << {level[segment_row][9:6], 6'b0};

  // ==========================================================================
  // Shared offset and clearing
  // ==========================================================================

  // Every row gives the same number of bits to each chunk, so all rows read
  // at one offset and drop their first word when the offset passes 64. The
  // drop drives every row bit, so whether the next chunk passes 64 is worked
  // out a cycle ahead and the drop waits only on the consume.
  assign offset_after = offset + chunk_groups[5:0];
  assign word_shift   = consume && crossing;

  // The rows are cleared by dropping words, not by a reset term on every
  // bit. A new block drops the two words that the last one may have left,
  // and after a reset the rows drop one word a cycle until they are empty.
  assign drop_word = word_shift || (clear_count != '0);
  assign idle      = !active && (clear_count == '0);

  always_ff @(posedge clk) begin
    if (rst)
      clear_count <= 4'(capacity(0) / 64);
    else if (start)
      clear_count <= 4'd2;
    else if (clear_count != '0)
      clear_count <= clear_count - 4'd1;
  end

  // A row below the mark may read part of a word. The mark is the smallest
  // active row less one 64-bit word.
  always_comb begin
    case (block_rows)
      4'd1:    low_mark = 10'd704;
      4'd2:    low_mark = 10'd512;
      4'd4:    low_mark = 10'd320;
      default: low_mark = 10'd256;
    endcase
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    localparam int CAPACITY = capacity(row);
    localparam int HEAD     = head_bits(row);

    logic [CAPACITY-1:0] data;
    logic [CAPACITY-1:0] merged;
    logic                write;
    logic                take;
    logic [9:0]          stored_in;
    logic                ready;

    assign write  = segment_valid && (segment_row == 4'(row));
    assign take   = consume && (4'(row) < block_rows);
    assign merged = data | (write ? placed[CAPACITY-1:0] : '0);

    // Bits above the level are kept at zero, so that a segment can be ORed in
    always_ff @(posedge clk) begin
      data <= drop_word ? merged >> 64 : merged;
    end

    // Counts of the row. Level is the end of its data, used offset included.
    // Stored leaves the used offset out, and committed adds the reads in
    // flight. Room and tail follow from them but are kept as counts of their
    // own, so that the read decision starts at flops.
    logic issue;

    assign issue = issue_valid && (issue_row == 4'(row));

    always_ff @(posedge clk) begin
      if (rst || start) begin
        level[row]     <= '0;
        stored[row]    <= '0;
        committed[row] <= '0;
        room[row]      <= 10'(CAPACITY);
        tail[row]      <= '0;
        low[row]       <= 1'b0;
        hungry[row]    <= 1'b0;
      end else begin
        level[row]     <= level[row]
                          + (write ? {2'b00, segment_length} : 10'd0)
                          - (word_shift ? 10'd64 : 10'd0);
        stored[row]    <= stored[row]
                          + (write ? {2'b00, segment_length} : 10'd0)
                          - (take ? {3'b000, chunk_groups} : 10'd0);
        committed[row] <= committed[row]
                          + (issue ? {1'b0, issue_length} : 10'd0)
                          - (take ? {3'b000, chunk_groups} : 10'd0);
        room[row]      <= room[row]
                          - (issue ? {1'b0, issue_length} : 10'd0)
                          + (word_shift ? 10'd64 : 10'd0);
        tail[row]      <= tail[row] + (issue ? issue_length[5:0] : 6'd0);
        low[row]       <= (committed[row] < low_mark);
        hungry[row]    <= (room[row] >= 10'd128);
      end
    end

    // Readiness for the next chunk, worked out for both outcomes of this
    // cycle's chunk so that the late consume only picks one
    assign stored_in = stored[row] + (write ? {2'b00, segment_length} : 10'd0);

    always_ff @(posedge clk) begin
      if (rst || start)
        ready <= 1'b0;
      else if (take)
        ready <= (stored_in >= {2'b00, two_chunks});
      else
        ready <= (stored_in >= {3'b000, chunk_groups});
    end

    assign head[row]       = 64'(data[HEAD+63:0] >> offset);
    assign row_ready[row]  = (4'(row) >= block_rows) || ready;
    assign row_primed[row] = (4'(row) >= block_rows) ||
                             (fetched[row] ? (committed[row] == stored[row])
                                           : (stored[row] >= 10'(CAPACITY - 128)));
  end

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
    assign chunk_mask[k]     = (7'(k) < group_bits);
  end

  // The chunk waits in a register for the output packer
  assign slot_free = !chunk_valid || chunk_ready;
  assign consume   = streaming && (&row_ready) && slot_free;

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

  assign groups_after = groups_left - {9'b0, chunk_groups};
  assign next_groups  = (groups_after < {9'b0, block_groups}) ? groups_after[6:0] : block_groups;
  assign two_chunks   = {1'b0, chunk_groups} + {1'b0, next_groups};

  // Streaming starts once every row is full or holds all its bits, so the
  // block then leaves without a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      streaming  <= 1'b0;
      block_done <= 1'b0;
      block_rows <= 4'd1;
      offset     <= '0;
      crossing   <= 1'b0;
    end else begin
      block_done <= 1'b0;

      if (start) begin
        active        <= 1'b1;
        streaming     <= 1'b0;
        block_rows    <= rows;
        block_groups  <= groups_per_chunk(rows);
        block_tb_last <= last_cb;
        groups_left   <= row_bits;
        if (row_bits < {9'b0, groups_per_chunk(rows)}) begin
          chunk_groups <= row_bits[6:0];
          group_bits   <= times_rows(rows, row_bits[6:0]);
          final_chunk  <= 1'b1;
        end else begin
          chunk_groups <= groups_per_chunk(rows);
          group_bits   <= times_rows(rows, groups_per_chunk(rows));
          final_chunk  <= (row_bits == {9'b0, groups_per_chunk(rows)});
        end
      end

      if (active && !streaming && (&row_primed))
        streaming <= 1'b1;

      if (start) begin
        offset   <= '0;
        crossing <= (row_bits >= 16'd64) && (groups_per_chunk(rows) == 7'd64);
      end

      if (consume) begin
        offset       <= offset_after;
        crossing     <= ({1'b0, offset_after} + next_groups) >= 7'd64;
        groups_left  <= groups_after;
        chunk_groups <= next_groups;
        group_bits   <= times_rows(block_rows, next_groups);
        final_chunk  <= (groups_after <= {9'b0, block_groups});
        if (final_chunk) begin
          active     <= 1'b0;
          streaming  <= 1'b0;
          block_done <= 1'b1;
        end
      end
    end
  end

endmodule
