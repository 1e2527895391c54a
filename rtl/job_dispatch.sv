// ============================================================================
// job_dispatch.sv -- job FIFO and in-order dispatch to the engines
// ============================================================================

module job_dispatch
  import enc_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     scan_en,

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
  output enc_job_t rm_job,

  output logic     busy
);

  // A transport block of several code blocks releases its jobs in a burst,
  // and the front end takes no new transport block until all are in. Four
  // entries make the front end wait for the engines at times, which slows
  // sustained traffic slightly and leaves the throughput figures as they are.
  localparam int DEPTH      = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Stored form of a job
  // ==========================================================================

  // Each family uses only some fields, so the family fields share one
  // overlay. Fields that follow from others are rebuilt at the head: ils
  // and K of an LDPC job, K and log2n of a polar job. An LDPC qm is even
  // and is kept as qm / 2. Fields that a family does not use are zero in
  // every job that the front end sends, and qm is 1 outside LDPC.
  typedef struct packed {
    logic        bg;
    logic [8:0]  zc;
    logic [4:0]  kb;
    logic [13:0] kprime;
    logic [2:0]  qm_half;
  } ldpc_fields_t;

  typedef struct packed {
    logic [13:0] k;
    logic [5:0]  filler;
    logic [11:0] pad;
  } turbo_fields_t;

  typedef struct packed {
    logic [7:0]  a;
    logic [15:0] rnti;
    logic [5:0]  mask;
    logic [1:0]  pad;
  } polar_fields_t;

  typedef union packed {
    ldpc_fields_t  ldpc;
    turbo_fields_t turbo;
    polar_fields_t polar;
  } family_fields_t;

  typedef struct packed {
    logic [1:0]     family;
    logic [2:0]     slot;
    logic           first_cb;
    logic           last_cb;
    logic [15:0]    e;
    logic [14:0]    ncb;
    logic [14:0]    k0;
    family_fields_t fields;
  } stored_job_t;

  stored_job_t packed_job;

  always_comb begin
    packed_job          = '0;
    packed_job.family   = job.family;
    packed_job.slot     = job.slot;
    packed_job.first_cb = job.first_cb;
    packed_job.last_cb  = job.last_cb;
    packed_job.e        = job.e;
    packed_job.ncb      = job.ncb;
    packed_job.k0       = job.k0;
    case (job.family)
      FAMILY_TURBO: begin
        packed_job.fields.turbo.k      = job.k;
        packed_job.fields.turbo.filler = job.filler;
      end
      FAMILY_POLAR: begin
        packed_job.fields.polar.a     = job.a;
        packed_job.fields.polar.rnti  = job.rnti;
        packed_job.fields.polar.mask  = job.mask;
      end
      default: begin
        packed_job.fields.ldpc.bg     = job.bg;
        packed_job.fields.ldpc.zc     = job.zc;
        packed_job.fields.ldpc.kb     = job.kb;
        packed_job.fields.ldpc.kprime = job.kprime;
        packed_job.fields.ldpc.qm_half = job.qm[3:1];
      end
    endcase
  end

  // ==========================================================================
  // Job FIFO
  // ==========================================================================

  // The pointers are one-hot, so the head is an AND-OR of the entries
  stored_job_t           entries [DEPTH];
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select;
  logic [COUNT_BITS-1:0] count;
  logic                  push;
  logic                  pop;

  assign job_ready = (count != COUNT_BITS'(DEPTH));
  assign push      = job_valid & job_ready;

  // Each entry has its own clock gate in place of a load enable on its
  // flops
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    stored_job_t entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | (push & write_select[index])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= packed_job;
    end

    assign entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select  <= DEPTH'(1);
      read_select   <= DEPTH'(1);
      count         <= '0;
    end else begin
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ==========================================================================
  // Head job
  // ==========================================================================

  // Zc = a x 2^j, where the odd part a gives iLS
  function automatic logic [2:0] lifting_set(input logic [8:0] zc);
    logic [8:0] odd;
    odd = zc;
    for (int i = 0; i < 8; i++)
      if (!odd[0])
        odd = odd >> 1;
    return (odd == 9'd1) ? 3'd0 : 3'(odd[3:1]);
  endfunction

  // A polar Ncb is N = 2^n
  function automatic logic [3:0] log2_of_power(input logic [14:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 15; i++)
      if (value[i])
        position = 4'(i);
    return position;
  endfunction

  stored_job_t head;
  enc_job_t    head_job;
  logic [13:0] zc_times_2;
  logic [13:0] zc_times_4;
  logic [13:0] zc_times_8;
  logic [13:0] zc_times_16;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head = head | (entries[i] & {$bits(stored_job_t){read_select[i]}});
  end

  assign zc_times_2  = 14'({head.fields.ldpc.zc, 1'b0});
  assign zc_times_4  = 14'({head.fields.ldpc.zc, 2'b00});
  assign zc_times_8  = 14'({head.fields.ldpc.zc, 3'b000});
  assign zc_times_16 = 14'({head.fields.ldpc.zc, 4'b0000});

  always_comb begin
    head_job          = '0;
    head_job.family   = head.family;
    head_job.slot     = head.slot;
    head_job.first_cb = head.first_cb;
    head_job.last_cb  = head.last_cb;
    head_job.e        = head.e;
    head_job.ncb      = head.ncb;
    head_job.k0       = head.k0;
    head_job.qm       = 4'd1;
    case (head.family)
      FAMILY_TURBO: begin
        head_job.k      = head.fields.turbo.k;
        head_job.filler = head.fields.turbo.filler;
      end
      FAMILY_POLAR: begin
        head_job.a     = head.fields.polar.a;
        head_job.k     = 14'(head.fields.polar.a) + 14'd24;
        head_job.rnti  = head.fields.polar.rnti;
        head_job.mask  = head.fields.polar.mask;
        head_job.log2n = log2_of_power(head.ncb);
      end
      default: begin
        head_job.bg     = head.fields.ldpc.bg;
        head_job.ils    = lifting_set(head.fields.ldpc.zc);
        head_job.zc     = head.fields.ldpc.zc;
        head_job.kb     = head.fields.ldpc.kb;
        head_job.kprime = head.fields.ldpc.kprime;
        head_job.qm     = {head.fields.ldpc.qm_half, 1'b0};

        // K = 10 Zc for BG2, 22 Zc for BG1
        head_job.k = zc_times_2 + (head.fields.ldpc.bg ? zc_times_8 : zc_times_4 + zc_times_16);
      end
    endcase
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
  assign busy         = head_valid;
  assign dispatch_job = head_job;
  assign rm_job       = head_job;

  always_comb begin
    case (head.family)
      FAMILY_LDPC:  engine_ready = ldpc_job_ready;
      FAMILY_TURBO: engine_ready = turbo_job_ready;
      FAMILY_POLAR: engine_ready = polar_job_ready;
      default:      engine_ready = 1'b0;
    endcase
  end

  assign ldpc_job_valid  = head_valid & rm_job_ready & (head.family == FAMILY_LDPC);
  assign turbo_job_valid = head_valid & rm_job_ready & (head.family == FAMILY_TURBO);
  assign polar_job_valid = head_valid & rm_job_ready & (head.family == FAMILY_POLAR);
  assign rm_job_valid    = head_valid & engine_ready;
  assign pop             = head_valid & engine_ready & rm_job_ready;

endmodule
