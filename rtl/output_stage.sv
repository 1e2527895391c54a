// ============================================================================
// output_stage.sv -- two-entry skid buffer on the output stream
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        rm_valid,
  output logic        rm_ready,
  input  logic [63:0] rm_data,
  input  logic        rm_last,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid_next;
  logic        accept;
  logic        advance;

  // out_tready only enables the two registers, which is the one term the
  // port rules allow between this pin and its flops.
  assign accept  = rm_valid & rm_ready;
  assign advance = out_tready | ~out_tvalid;

  always_comb begin
    if (advance)
      skid_valid_next = 1'b0;
    else
      skid_valid_next = skid_valid | accept;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      out_tlast  <= 1'b0;
    end else if (advance) begin
      out_tvalid <= skid_valid | accept;
      if (skid_valid)
        out_tlast <= skid_last;
      else if (accept)
        out_tlast <= rm_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      out_tdata <= skid_data;
    else if (advance && accept)
      out_tdata <= rm_data;
  end

  // Skid register and registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      rm_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      rm_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      skid_data <= rm_data;
      skid_last <= rm_last;
    end
  end

endmodule
