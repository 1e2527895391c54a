// ============================================================================
// sram_cb_bank.sv -- fakeram_256x128 wrapper with registered read data
// ============================================================================

module sram_cb_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic         read_pending;
  logic [127:0] rdata_reg;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro's rd_out is undefined after a cycle without a read, so the
  // output register loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      rdata_reg <= macro_rdata;
  end

  assign rdata = rdata_reg;

endmodule
