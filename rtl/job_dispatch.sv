// ============================================================================
// job_dispatch.sv -- job FIFO and in-order dispatch to the engines
// ============================================================================

module job_dispatch
  import enc_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  logic     job_valid,
  output logic     job_ready,
  input  enc_job_t job,

  output enc_job_t dispatch_job,
  output logic     ldpc_job_valid,
  input  logic     ldpc_job_ready,
  output logic     turbo_job_valid,
  input  logic     turbo_job_ready,
  output logic     polar_job_valid,
  input  logic     polar_job_ready,

  output logic     rm_job_valid,
  input  logic     rm_job_ready,
  output enc_job_t rm_job
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Job FIFO
  // ==========================================================================

  enc_job_t   entries [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       push;
  logic       pop;

  assign job_ready = (count != 4'(DEPTH));
  assign push      = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= job;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // The head job leaves only in a cycle where both its engine and the rate
  // matcher's job FIFO are ready, so each valid is gated by the other side's
  // ready. Neither ready may depend on these valids.
  logic head_valid;
  logic engine_ready;

  assign head_valid   = (count != '0);
  assign dispatch_job = entries[read_pointer];
  assign rm_job       = dispatch_job;

  always_comb begin
    case (dispatch_job.family)
      FAMILY_LDPC:  engine_ready = ldpc_job_ready;
      FAMILY_TURBO: engine_ready = turbo_job_ready;
      FAMILY_POLAR: engine_ready = polar_job_ready;
      default:      engine_ready = 1'b0;
    endcase
  end

  assign ldpc_job_valid  = head_valid & rm_job_ready & (dispatch_job.family == FAMILY_LDPC);
  assign turbo_job_valid = head_valid & rm_job_ready & (dispatch_job.family == FAMILY_TURBO);
  assign polar_job_valid = head_valid & rm_job_ready & (dispatch_job.family == FAMILY_POLAR);
  assign rm_job_valid    = head_valid & engine_ready;
  assign pop             = head_valid & engine_ready & rm_job_ready;

endmodule
