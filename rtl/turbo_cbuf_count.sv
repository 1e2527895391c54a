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
  localparam logic [4:0] PERMUTATION [32] = '{
    5'd0,  5'd16, 5'd8,  5'd24, 5'd4,  5'd20, 5'd12, 5'd28,
    5'd2,  5'd18, 5'd10, 5'd26, 5'd6,  5'd22, 5'd14, 5'd30,
    5'd1,  5'd17, 5'd9,  5'd25, 5'd5,  5'd21, 5'd13, 5'd29,
    5'd3,  5'd19, 5'd11, 5'd27, 5'd7,  5'd23, 5'd15, 5'd31
  };

  typedef enum logic [2:0] {
    IDLE,
    MODULO,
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

  // Fixed for the job. They settle during the modulo steps.
  always_ff @(posedge clk) begin
    rows         <= 8'((k_reg + 14'd35) >> 5);
    columns_size <= {2'b0, rows, 5'b0};
    dummies      <= 5'(columns_size - 15'(k_reg) - 15'd4);
    null_reach   <= 7'(dummies) + 7'(filler_reg);
  end

  // ==========================================================================
  // Start position modulo Ncb
  // ==========================================================================

  logic [3:0]  modulo_step;
  logic [14:0] remainder;
  logic [14:0] k0_bits;
  logic [15:0] trial;

  assign trial = {remainder, k0_bits[modulo_step]};

  // ==========================================================================
  // Column scan
  // ==========================================================================

  // Three stages: column geometry, null counts below each limit, and the
  // running sums
  logic [4:0]  column;
  logic [14:0] column_start;
  logic [4:0]  column_p;
  logic        geometry_valid;
  logic [14:0] geometry_start;
  logic [14:0] geometry_pair;
  logic [1:0]  geometry_rows;
  logic        geometry_parity;
  logic        counts_valid;
  logic [2:0]  counts_ncb;
  logic [2:0]  counts_start;

  assign column_p = PERMUTATION[column];

  // Null positions of this column below a limit: systematic rows, the
  // matching first-parity rows, and the second-parity dummy.
  function automatic logic [2:0] nulls_below(input logic [14:0] limit,
                                             input logic [14:0] start_v0,
                                             input logic [14:0] start_pair,
                                             input logic [1:0]  count,
                                             input logic        parity);
    logic [2:0]  total;
    logic [15:0] span;
    total = 3'd0;

    // Systematic column
    if (limit > start_v0) begin
      span  = 16'(limit - start_v0);
      total = (span < 16'(count)) ? 3'(span) : 3'(count);
    end

    // Interlaced parity columns
    if (limit > start_pair) begin
      span  = 16'((limit - start_pair + 15'd1) >> 1);
      total = total + ((span < 16'(count)) ? 3'(span) : 3'(count));
      if (parity && limit > 15'(start_pair + 15'd1))
        total = total + 3'd1;
    end
    return total;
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
      k_reg        <= k;
      filler_reg   <= filler;
      ncb_reg      <= ncb;
      k0_bits      <= k0;
      modulo_step  <= 4'd14;
      remainder    <= 15'd0;
      column       <= 5'd0;
      column_start <= 15'd0;
      nulls_ncb    <= 15'd0;
      nulls_start  <= 15'd0;
    end else if (state == MODULO) begin
      remainder   <= (trial >= {1'b0, ncb_reg}) ? 15'(trial - {1'b0, ncb_reg}) : trial[14:0];
      modulo_step <= modulo_step - 4'd1;
    end else if (state == SCAN) begin
      column       <= column + 5'd1;
      column_start <= column_start + 15'(rows);
    end

    // Column geometry
    geometry_valid  <= (state == SCAN) && !start;
    geometry_start  <= column_start;
    geometry_pair   <= columns_size + {column_start[13:0], 1'b0};
    geometry_rows   <= (null_reach > 7'(column_p)) ? 2'((null_reach - 7'(column_p) + 7'd31) >> 5)
                                                    : 2'd0;
    geometry_parity <= (5'(column_p + 5'd1) < dummies) && (column_p != 5'd31);

    // Null counts
    counts_valid <= geometry_valid && !start;
    counts_ncb   <= nulls_below(ncb_reg, geometry_start, geometry_pair, geometry_rows,
                                geometry_parity);
    counts_start <= nulls_below(remainder, geometry_start, geometry_pair, geometry_rows,
                                geometry_parity);

    // Running sums
    if (counts_valid && !start) begin
      nulls_ncb   <= nulls_ncb + 15'(counts_ncb);
      nulls_start <= nulls_start + 15'(counts_start);
    end
  end

  // Results, held in flops for the rest of the job. The last parity
  // position is the wrapped dummy of the second parity stream.
  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      nv             <= ncb_reg - nulls_ncb - ((ncb_reg == 15'(3 * columns_size)) ? 15'd1 : 15'd0);
      rank0          <= remainder - nulls_start;
      start_position <= remainder;
    end
  end

endmodule
