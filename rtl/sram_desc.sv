// ============================================================================
// sram_desc.sv -- fakeregfile_64x64 wrapper with registered read data
// ============================================================================

module sram_desc (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;
  logic [63:0] rdata_reg;
  logic        read_clk;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_pending <= re;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_reg <= macro_rdata;
  end

  assign rdata = rdata_reg;

endmodule
