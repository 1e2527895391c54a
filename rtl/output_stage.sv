// ============================================================================
// output_stage.sv -- port registers and skid entry of the output stream
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rm_valid,
  output logic        rm_ready,
  input  logic [63:0] rm_data,
  input  logic        rm_last,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast
);

  logic        port_clk;
  logic        accept;
  logic        advance;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic        skid_last;

  // Handshakes
  assign accept  = rm_valid & rm_ready;
  assign advance = out_tready | ~out_tvalid;

  // The port data registers take out_tready through this gate's enable, not
  // through a multiplexer at each flop, so that the pin drives one gate and
  // three flops in all.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rst | advance),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Port data, straight to the pins
  always_ff @(posedge port_clk) begin
    if (skid_valid)
      out_tdata <= skid_data;
    else
      out_tdata <= rm_data;
  end

  // out_tlast is low whenever out_tvalid is, since it must be known in every
  // cycle and rm_last is only defined with rm_valid.
  always_ff @(posedge port_clk) begin
    if (rst)
      out_tlast <= 1'b0;
    else if (skid_valid)
      out_tlast <= skid_last;
    else
      out_tlast <= accept & rm_last;
  end

  // Valid flags and the registered ready
  assign skid_valid_next = ~advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      rm_ready   <= 1'b0;
    end else begin
      out_tvalid <= ~advance | skid_valid | accept;
      skid_valid <= skid_valid_next;
      rm_ready   <= ~skid_valid_next;
    end
  end

  // Skid entry. It takes every accepted beat, which is harmless while it is
  // empty and keeps out_tready off its enable.
  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data <= rm_data;
      skid_last <= rm_last;
    end
  end

endmodule
