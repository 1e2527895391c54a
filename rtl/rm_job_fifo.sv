// ============================================================================
// rm_job_fifo.sv -- job queue of the rate matcher
// ============================================================================

module rm_job_fifo #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_job,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_job
);

  // One entry. The two halves hold the jobs in fill and in read, so a job
  // waits here only while both are taken.
  logic             held;
  logic [WIDTH-1:0] entry;

  assign push_ready = !held;
  assign pop_valid  = held;
  assign pop_job    = entry;

  // The entry loads through a clock gate in place of a load enable
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (push_valid & ~held),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= push_job;
  end

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else if (push_valid && !held)
      held <= 1'b1;
    else if (pop_ready)
      held <= 1'b0;
  end

endmodule
