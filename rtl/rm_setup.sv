// ============================================================================
// rm_setup.sv -- per-job read parameters of the rate matcher
// ============================================================================

module rm_setup
  import enc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  enc_job_t    job,
  output logic        busy,
  output logic        done,

  output logic [3:0]  rows,
  output logic [15:0] row_bits,
  output logic [14:0] step,
  output logic [14:0] start_index,
  output logic [14:0] filler_start,
  output logic [14:0] filler_end,
  output logic [14:0] filler_bits,
  output logic [14:0] tail_bits,
  output logic        gap,
  output logic [14:0] valid_bits
);

  typedef enum logic [2:0] {
    IDLE,
    FILLERS,
    BOUNDS,
    START_INDEX,
    START_PICK,
    DIVIDE_ROWS,
    DIVIDE_STEP
  } state_t;

  state_t state;

  logic        ldpc;
  logic [15:0] filler_start_raw;
  logic [15:0] filler_end_raw;
  logic        has_filler;
  logic        filler_kept;
  logic        filler_start_high;
  logic        filler_end_high;
  logic        qm_supported;
  logic        k0_lower;
  logic        k0_filler;
  logic        k0_upper;
  logic [14:0] k0_above;

  // Divider
  logic [15:0] dividend;
  logic [14:0] divisor;
  logic [15:0] remainder;
  logic [4:0]  div_count;
  logic [16:0] shifted;
  logic [16:0] difference;
  logic        fits;

  assign busy = (state != IDLE);

  // ==========================================================================
  // Buffer bounds
  // ==========================================================================

  assign ldpc             = (job.family == FAMILY_LDPC);
  assign filler_start_raw = {2'b00, job.kprime} - {6'b0, job.zc, 1'b0};
  assign filler_end_raw   = {2'b00, job.k}      - {6'b0, job.zc, 1'b0};
  assign has_filler       = ldpc & (job.kprime < job.k);

  always_comb begin
    case (job.qm)
      4'd2, 4'd4, 4'd6, 4'd8, 4'd10: qm_supported = 1'b1;
      default:                       qm_supported = 1'b0;
    endcase
  end

  // ==========================================================================
  // Restoring divider, one quotient bit a cycle
  // ==========================================================================

  // The quotient bits enter the dividend register from below as its own bits
  // leave at the top, so the register holds the quotient after 16 steps

  assign shifted    = {remainder, dividend[15]};
  assign difference = shifted - {2'b00, divisor};
  assign fits       = ~difference[16];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The job is read in every state, so it must stay unchanged until done
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start)
            state <= FILLERS;
        end

        // The filler bounds are registered before they are cut at Ncb, to
        // keep the subtraction and the compare out of one cycle
        FILLERS: begin
          filler_start      <= 15'(filler_start_raw);
          filler_end        <= 15'(filler_end_raw);
          filler_start_high <= filler_start_raw[15];
          filler_end_high   <= filler_end_raw[15];
          filler_kept       <= has_filler;
          rows              <= (ldpc && qm_supported) ? job.qm : 4'd1;
          state             <= BOUNDS;
        end

        BOUNDS: begin
          if (!filler_kept) begin
            filler_start <= job.ncb;
            gap          <= 1'b0;
          end else begin
            filler_start <= ({filler_start_high, filler_start} < {1'b0, job.ncb}) ? filler_start : job.ncb;
            gap          <= ({filler_end_high, filler_end} < {1'b0, job.ncb});
          end
          tail_bits <= job.ncb - filler_end;
          state     <= START_INDEX;
        end

        START_INDEX: begin
          valid_bits  <= gap ? filler_start + tail_bits : filler_start;
          filler_bits <= filler_end - filler_start;
          k0_lower    <= (job.k0 < filler_start);
          k0_filler   <= gap && (job.k0 < filler_end);
          k0_upper    <= gap && (job.k0 < job.ncb);
          k0_above    <= job.k0 - filler_end;
          state       <= START_PICK;
        end

        START_PICK: begin
          if (k0_lower)
            start_index <= job.k0;
          else if (k0_filler)
            start_index <= filler_start;
          else if (k0_upper)
            start_index <= k0_above + filler_start;
          else
            start_index <= '0;

          dividend  <= job.e;
          divisor   <= {11'b0, rows};
          remainder <= '0;
          div_count <= '0;
          if (rows == 4'd1) begin
            row_bits <= job.e;
            step     <= '0;
            done     <= 1'b1;
            state    <= IDLE;
          end else begin
            state <= DIVIDE_ROWS;
          end
        end

        DIVIDE_ROWS: begin
          dividend  <= {dividend[14:0], fits};
          remainder <= fits ? difference[15:0] : shifted[15:0];
          div_count <= div_count + 5'd1;
          if (div_count == 5'd15) begin
            row_bits  <= {dividend[14:0], fits};
            dividend  <= {dividend[14:0], fits};
            divisor   <= valid_bits;
            remainder <= '0;
            div_count <= '0;
            state     <= DIVIDE_STEP;
          end
        end

        DIVIDE_STEP: begin
          dividend  <= {dividend[14:0], 1'b0};
          remainder <= fits ? difference[15:0] : shifted[15:0];
          div_count <= div_count + 5'd1;
          if (div_count == 5'd15) begin
            step  <= fits ? difference[14:0] : shifted[14:0];
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
