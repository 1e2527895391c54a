// ============================================================================
// ldpc_column_limit.sv -- columns left before the Ncb limit
// ============================================================================

module ldpc_column_limit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [14:0] ncb,
  input  logic [2:0]  lift_shift,
  input  logic [3:0]  lift_factor,
  input  logic [6:0]  final_column,
  input  logic [1:0]  consume,
  output logic        ready,
  output logic [3:1]  reach
);

  // Column c ends at bit (c - 1) * Zc, so the last column is
  // 1 + ceil(Ncb / Zc) = 1 + ceil(ceil(Ncb / 2^j) / a). The quotient has at
  // most seven bits for any Ncb up to N, and a larger Ncb sets overflow.
  // remaining counts the columns after the next one up to the last, and
  // reach[k] says that the k-th column from now is the last to be sent.

  typedef enum logic [1:0] {
    LIMIT_IDLE,
    LIMIT_ROUND,
    LIMIT_DIVIDE
  } limit_state_t;

  limit_state_t state;
  logic [15:0]  partial;
  logic [2:0]   shift;
  logic [3:0]   factor;
  logic [6:0]   final_index;
  logic [15:0]  dividend;
  logic [3:0]   remainder;
  logic [6:1]   quotient;
  logic [1:0]   phase;
  logic         overflow;
  logic [6:0]   remaining;

  // One restoring division step on a four-bit remainder
  function automatic logic [4:0] divide_step(input logic [3:0] rest, input logic next_bit, input logic [3:0] divisor);
    logic [4:0] widened;
    logic       fits;
    widened = {rest, next_bit};
    fits    = (widened >= {1'b0, divisor});
    return {fits, fits ? 4'(widened - {1'b0, divisor}) : widened[3:0]};
  endfunction

  logic [4:0] step_6;
  logic [4:0] step_5;
  logic [4:0] step_4;
  logic [4:0] step_3;
  logic [4:0] step_2;
  logic [4:0] step_1;
  logic       last_fits;
  logic [6:0] columns;

  assign step_6  = divide_step(4'(dividend >> 7), dividend[6], factor);
  assign step_5  = divide_step(step_6[3:0], dividend[5], factor);
  assign step_4  = divide_step(step_5[3:0], dividend[4], factor);
  assign step_3  = divide_step(remainder, dividend[3], factor);
  assign step_2  = divide_step(step_3[3:0], dividend[2], factor);
  assign step_1  = divide_step(step_2[3:0], dividend[1], factor);
  assign last_fits = ({remainder, dividend[0]} >= {1'b0, factor});
  assign columns   = 7'd1 + {quotient, last_fits};

  assign reach[1] = (remaining == 7'd0);
  assign reach[2] = (remaining <= 7'd1);
  assign reach[3] = (remaining <= 7'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LIMIT_IDLE;
      ready <= 1'b0;
    end else if (start) begin
      state       <= LIMIT_ROUND;
      ready       <= 1'b0;
      partial     <= 16'(ncb) + ((16'd1 << lift_shift) - 16'd1);
      shift       <= lift_shift;
      factor      <= lift_factor;
      final_index <= final_column;
    end else if (state == LIMIT_ROUND) begin
      state    <= LIMIT_DIVIDE;
      dividend <= (partial >> shift) + 16'(factor) - 16'd1;
      phase    <= 2'd0;
    end else if (state == LIMIT_DIVIDE) begin
      phase <= phase + 2'd1;
      case (phase)
        2'd0: begin
          overflow      <= ((dividend >> 7) >= 16'(factor));
          quotient[6:4] <= {step_6[4], step_5[4], step_4[4]};
          remainder     <= step_4[3:0];
        end
        2'd1: begin
          quotient[3:1] <= {step_3[4], step_2[4], step_1[4]};
          remainder     <= step_1[3:0];
        end
        default: begin
          state     <= LIMIT_IDLE;
          ready     <= 1'b1;
          remaining <= (overflow || (columns > final_index)) ? final_index - 7'd2 :
                       (columns < 7'd2) ? 7'd0 : columns - 7'd2;
        end
      endcase
    end else if (ready) begin
      remaining <= remaining - 7'(consume);
    end
  end

endmodule
