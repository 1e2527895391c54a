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

  // The run takes one cycle for each quotient bit that the operand
  // lengths allow, so short quotients finish early.
  function automatic logic [4:0] top_bit(input logic [25:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 0; i < 26; i++)
      if (value[i])
        position = 5'(i);
    return position;
  endfunction

  logic [4:0]  dividend_top;
  logic [4:0]  divisor_top;
  logic [4:0]  quotient_bits;

  assign dividend_top  = top_bit(dividend);
  assign divisor_top   = top_bit({10'd0, divisor});
  assign quotient_bits = (dividend_top > divisor_top) ? dividend_top - divisor_top + 5'd1 : 5'd1;

  logic        running;
  logic [4:0]  count;
  logic [41:0] shifted_divisor;
  logic        fits;
  logic [26:0] difference;

  // One subtraction serves as compare and as the new remainder
  assign difference = {1'b0, remainder} - {1'b0, shifted_divisor[25:0]};
  assign fits       = (shifted_divisor[41:26] == '0) && !difference[26];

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
      count           <= quotient_bits;
      shifted_divisor <= {26'd0, divisor} << (quotient_bits - 5'd1);
      remainder       <= dividend;
      quotient        <= '0;
    end else if (running) begin
      count           <= count - 5'd1;
      shifted_divisor <= shifted_divisor >> 1;
      quotient        <= {quotient[24:0], fits};
      if (fits)
        remainder <= difference[25:0];
    end
  end

endmodule
