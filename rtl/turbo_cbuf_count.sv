// ============================================================================
// turbo_cbuf_count.sv -- valid-bit counts of the LTE circular buffer
// ============================================================================

module turbo_cbuf_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [13:0] k,
  input  logic [5:0]  filler,
  input  logic [14:0] ncb,
  input  logic [14:0] k0,
  output logic        done,
  output logic [14:0] nv,
  output logic [14:0] rank0,
  output logic [14:0] start_position
);

  // ==========================================================================
  // Sub-block interleaver geometry
  // ==========================================================================

  // Inter-column permutation, TS 36.212 Table 5.1.4-1
  function automatic logic [4:0] permutation(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], column[4]};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    MODULO,
    PREPARE,
    SCAN,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  logic [13:0] k_reg;
  logic [5:0]  filler_reg;
  logic [14:0] ncb_reg;
  logic [7:0]  rows;
  logic [14:0] columns_size;
  logic [4:0]  dummies;
  logic [6:0]  null_reach;
  logic        full_buffer;
  logic [14:0] ncb_available;

  // Fixed for the job. They settle during the modulo steps. The last parity
  // position is the wrapped dummy of the second parity stream, so a full
  // buffer has one valid bit less.
  always_ff @(posedge clk) begin
    rows          <= 8'((k_reg + 14'd35) >> 5);
    columns_size  <= {2'b0, rows, 5'b0};
    dummies       <= 5'(columns_size - 15'(k_reg) - 15'd4);
    null_reach    <= 7'(dummies) + 7'(filler_reg);
    full_buffer   <= (ncb_reg == 15'(3 * columns_size));
    ncb_available <= ncb_reg - 15'(full_buffer);
  end

  // ==========================================================================
  // Start position modulo Ncb
  // ==========================================================================

  // Restoring division, one bit of k0 a step from the top. The borrow of
  // the subtraction is the compare, and its upper byte is formed for both
  // borrows of the lower byte.
  logic [3:0]  modulo_step;
  logic [14:0] remainder;
  logic [14:0] k0_bits;
  logic [15:0] trial;
  logic [8:0]  reduced_low;
  logic [8:0]  reduced_high;
  logic [8:0]  reduced_high_borrow;
  logic [16:0] reduced;

  assign trial               = {remainder, k0_bits[14]};
  assign reduced_low         = {1'b0, trial[7:0]} - {1'b0, ncb_reg[7:0]};
  assign reduced_high        = {1'b0, trial[15:8]} - {2'b0, ncb_reg[14:8]};
  assign reduced_high_borrow = {1'b0, trial[15:8]} + ~{2'b0, ncb_reg[14:8]};
  assign reduced             = {reduced_low[8] ? reduced_high_borrow : reduced_high,
                                reduced_low[7:0]};

  // ==========================================================================
  // Column scan
  // ==========================================================================

  // Each limit keeps its distance to the start of the current column in the
  // systematic part and in the interlaced part, so the scan needs no
  // subtraction per column. Three stages: column geometry and spans, null
  // counts, and the running sums.
  logic [4:0]  column;
  logic [4:0]  column_p;
  logic [15:0] ncb_v0_distance;
  logic [15:0] ncb_pair_distance;
  logic [15:0] start_v0_distance;
  logic [15:0] start_pair_distance;
  logic        geometry_valid;
  logic [1:0]  geometry_rows;
  logic        geometry_parity;
  logic [1:0]  geometry_ncb_v0;
  logic [2:0]  geometry_ncb_pair;
  logic [1:0]  geometry_start_v0;
  logic [2:0]  geometry_start_pair;
  logic        counts_valid;
  logic [2:0]  counts_ncb;
  logic [2:0]  counts_start;

  assign column_p = permutation(column);

  // Systematic positions below a limit, clipped to 0..3 since no column
  // holds more than three null rows
  function automatic logic [1:0] clip_span(input logic [15:0] distance);
    if (distance[15] || distance == 16'd0)
      return 2'd0;
    if (distance[14:2] != 13'd0 || distance[1:0] == 2'd3)
      return 2'd3;
    return distance[1:0];
  endfunction

  // Interlaced pairs below a limit, (distance + 1) / 2 clipped to 0..3, and
  // whether the second-parity dummy of the first pair lies below it
  function automatic logic [2:0] clip_pairs(input logic [15:0] distance);
    logic [1:0] pairs;
    if (distance[15] || distance == 16'd0)
      return 3'd0;
    if (distance[14:3] != 12'd0 || distance[2:0] >= 3'd5)
      pairs = 2'd3;
    else
      pairs = 2'((distance[2:0] + 3'd1) >> 1);
    return {distance > 16'd1, pairs};
  endfunction

  function automatic logic [1:0] minimum(input logic [1:0] a, input logic [1:0] b);
    return (a < b) ? a : b;
  endfunction

  // Null count of one column: systematic rows, the matching first-parity
  // rows, and the second-parity dummy
  function automatic logic [2:0] nulls_below(input logic [1:0] span_v0,
                                             input logic [2:0] span_pair,
                                             input logic [1:0] count,
                                             input logic       parity);
    return 3'(minimum(span_v0, count)) + 3'(minimum(span_pair[1:0], count))
         + 3'(parity && span_pair[2]);
  endfunction

  logic [14:0] nulls_ncb;
  logic [14:0] nulls_start;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= MODULO;
            done  <= 1'b0;
          end
        end
        MODULO: begin
          if (modulo_step == 4'd0)
            state <= PREPARE;
        end
        PREPARE: begin
          state <= SCAN;
        end
        SCAN: begin
          if (column == 5'd31)
            state <= DRAIN;
        end
        DRAIN: begin
          if (!geometry_valid && !counts_valid)
            state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: state <= IDLE;
      endcase
      if (start && state != IDLE) begin
        state <= MODULO;
        done  <= 1'b0;
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      k_reg       <= k;
      filler_reg  <= filler;
      ncb_reg     <= ncb;
      k0_bits     <= k0;
      modulo_step <= 4'd14;
      remainder   <= 15'd0;
      column      <= 5'd0;
      nulls_ncb   <= 15'd0;
      nulls_start <= 15'd0;
    end else if (state == MODULO) begin
      remainder   <= reduced[16] ? trial[14:0] : reduced[14:0];
      k0_bits     <= {k0_bits[13:0], 1'b0};
      modulo_step <= modulo_step - 4'd1;
    end else if (state == PREPARE) begin
      ncb_v0_distance     <= {1'b0, ncb_reg};
      ncb_pair_distance   <= {1'b0, ncb_reg} - {1'b0, columns_size};
      start_v0_distance   <= {1'b0, remainder};
      start_pair_distance <= {1'b0, remainder} - {1'b0, columns_size};
    end else if (state == SCAN) begin
      column              <= column + 5'd1;
      ncb_v0_distance     <= ncb_v0_distance - 16'(rows);
      ncb_pair_distance   <= ncb_pair_distance - {7'b0, rows, 1'b0};
      start_v0_distance   <= start_v0_distance - 16'(rows);
      start_pair_distance <= start_pair_distance - {7'b0, rows, 1'b0};
    end

    // Column geometry and spans
    geometry_valid      <= (state == SCAN) && !start;
    geometry_rows       <= (null_reach > 7'(column_p))
                           ? 2'((null_reach - 7'(column_p) + 7'd31) >> 5) : 2'd0;
    geometry_parity     <= (5'(column_p + 5'd1) < dummies) && (column_p != 5'd31);
    geometry_ncb_v0     <= clip_span(ncb_v0_distance);
    geometry_ncb_pair   <= clip_pairs(ncb_pair_distance);
    geometry_start_v0   <= clip_span(start_v0_distance);
    geometry_start_pair <= clip_pairs(start_pair_distance);

    // Null counts
    counts_valid <= geometry_valid && !start;
    counts_ncb   <= nulls_below(geometry_ncb_v0, geometry_ncb_pair, geometry_rows,
                                geometry_parity);
    counts_start <= nulls_below(geometry_start_v0, geometry_start_pair, geometry_rows,
                                geometry_parity);

    // Running sums
    if (counts_valid && !start) begin
      nulls_ncb   <= nulls_ncb + 15'(counts_ncb);
      nulls_start <= nulls_start + 15'(counts_start);
    end
  end

  // Results, held in flops for the rest of the job
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      nv             <= ncb_available - nulls_ncb;
      rank0          <= remainder - nulls_start;
      start_position <= remainder;
    end
  end

endmodule
