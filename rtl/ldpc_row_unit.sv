// ============================================================================
// ldpc_row_unit.sv -- rotate and accumulate one LDPC parity row
// ============================================================================

module ldpc_row_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,
  input  logic [383:0] column,
  input  logic [4:0]   right_high,
  input  logic [4:0]   left_high,
  input  logic [3:0]   right_low,
  input  logic [3:0]   left_low,
  input  logic [383:0] zc_mask,
  input  logic         restart,
  input  logic         accumulate,
  output logic [383:0] row_sum
);

  logic         gated_clk;
  logic [383:0] rotated;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  ldpc_rotator u_rotator (
    .clk        (gated_clk),
    .column_in  (column),
    .right_high (right_high),
    .left_high  (left_high),
    .right_low  (right_low),
    .left_low   (left_low),
    .zc_mask    (zc_mask),
    .rotated    (rotated)
  );

  // Row register
  always_ff @(posedge gated_clk) begin
    if (restart) begin
      row_sum <= accumulate ? rotated : '0;
    end else if (accumulate) begin
      row_sum <= row_sum ^ rotated;
    end
  end

endmodule
