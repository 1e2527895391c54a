// ============================================================================
// sram_cbuf_bank.sv -- fakeram_256x64 wrapper with registered read data
// ============================================================================

module sram_cbuf_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;
  logic [63:0] rdata_reg;
  logic        read_clk;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro's rd_out is undefined after a cycle without a read, so the
  // output register loads only in the cycle after a read, through a clock
  // gate of its own.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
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
