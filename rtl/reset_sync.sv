// ============================================================================
// reset_sync.sv -- reset synchronizer, active-high synchronous output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_1;
  logic stage_2;

  // Both edges of reset_n_in are sampled, so the output acts synchronously
  // and every flop it drives can be a plain scan flop without reset.
  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n_in;
    stage_2 <= stage_1;
  end

  assign reset_out = stage_2;

endmodule
