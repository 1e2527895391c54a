// ============================================================================
// rm_job_fifo.sv -- job queue of the rate matcher
// ============================================================================

module rm_job_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_job,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_job
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;

  logic push;
  logic pop;

  assign push_ready = (count != (PTR_BITS + 1)'(DEPTH));
  assign pop_valid  = (count != '0);
  assign push       = push_valid & push_ready;
  assign pop        = pop_valid & pop_ready;
  assign pop_job    = storage[read_ptr];

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      storage[write_ptr] <= push_job;
  end

  // Pointers and level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

endmodule
