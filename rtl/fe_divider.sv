// ============================================================================
// fe_divider.sv -- sequential restoring divider, one quotient bit a cycle
// ============================================================================

module fe_divider (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [25:0] dividend,
  input  logic [15:0] divisor,

  output logic        done,
  output logic [25:0] quotient,
  output logic [25:0] remainder
);

  // The dividend is shifted out of the quotient register at the top while
  // quotient bits enter at the bottom. The partial remainder is always
  // below the divisor.
  logic        running;
  logic [4:0]  count;
  logic [15:0] held_divisor;
  logic [15:0] partial;
  logic [16:0] trial;
  logic        fits;

  assign trial = {partial, quotient[25]} - {1'b0, held_divisor};
  assign fits  = !trial[16];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start)
        running <= 1'b1;
      else if (running && count == 5'd1) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count        <= 5'd26;
      held_divisor <= divisor;
      partial      <= '0;
      quotient     <= dividend;
    end else if (running) begin
      count        <= count - 5'd1;
      partial      <= fits ? trial[15:0] : {partial[14:0], quotient[25]};
      quotient     <= {quotient[24:0], fits};
    end
  end

  assign remainder = {10'd0, partial};

endmodule
