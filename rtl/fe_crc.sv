// ============================================================================
// fe_crc.sv -- 64-bit parallel CRC with a pipelined data term
// ============================================================================

module fe_crc #(
  parameter int               WIDTH      = 24,
  parameter logic [WIDTH-1:0] POLYNOMIAL = 24'h864CFB,
  parameter bit               UNWIND     = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             data_valid,
  input  logic             data_first,
  input  logic             data_last,
  input  logic [63:0]      data,
  input  logic [5:0]       unwind,

  output logic             done,
  output logic [WIDTH-1:0] parity
);

  // ==========================================================================
  // Linear step
  // ==========================================================================

  // Bit 0 of data enters the register first. The register bit WIDTH-1 is
  // the coefficient of D^(WIDTH-1), so it is the first parity bit.
  function automatic logic [WIDTH-1:0] step(input logic [WIDTH-1:0] state,
                                            input logic [63:0]      bits);
    logic [WIDTH-1:0] value;
    logic             feedback;
    value = state;
    for (int i = 0; i < 64; i++) begin
      feedback = bits[i] ^ value[WIDTH-1];
      value    = value << 1;
      if (feedback)
        value = value ^ POLYNOMIAL;
    end
    return value;
  endfunction

  // ==========================================================================
  // Step matrices
  // ==========================================================================

  // The step is linear. Bit i of the next state is the parity of the data
  // and state bits selected by row i of these masks, so synthesis builds
  // balanced XOR trees rather than the chain that the loop describes.
  // Row i of a mask is bits i*64 +: 64 (data) or i*WIDTH +: WIDTH (state)
  function automatic logic [WIDTH*64-1:0] data_masks();
    logic [WIDTH*64-1:0] masks;
    logic [WIDTH-1:0]    response;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      response = step('0, 64'd1 << j);
      for (int i = 0; i < WIDTH; i++)
        masks[i*64 + j] = response[i];
    end
    return masks;
  endfunction

  function automatic logic [WIDTH*WIDTH-1:0] state_masks();
    logic [WIDTH*WIDTH-1:0] masks;
    logic [WIDTH-1:0]       response;
    masks = '0;
    for (int k = 0; k < WIDTH; k++) begin
      response = step(WIDTH'(1) << k, '0);
      for (int i = 0; i < WIDTH; i++)
        masks[i*WIDTH + k] = response[i];
    end
    return masks;
  endfunction

  localparam logic [WIDTH*64-1:0]    DATA_MASK  = data_masks();
  localparam logic [WIDTH*WIDTH-1:0] STATE_MASK = state_masks();

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // The data part is computed a cycle ahead and only the state part stays
  // in the feedback loop.
  logic [WIDTH-1:0] data_term;
  logic [WIDTH-1:0] data_next;
  logic [WIDTH-1:0] state_next;
  logic             term_valid;
  logic             term_first;
  logic             term_last;
  logic [5:0]       term_unwind;
  logic [WIDTH-1:0] state;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      data_next[i]  = ^(data & DATA_MASK[i*64 +: 64]);
      state_next[i] = ^(state & STATE_MASK[i*WIDTH +: WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    data_term   <= data_next;
    term_first  <= data_first;
    term_last   <= data_last;
    term_unwind <= unwind;
  end

  // ==========================================================================
  // Unwinding
  // ==========================================================================

  // A last word with unused top bits adds that many zeros to the message.
  // Each of them is taken back by one inverse step, x^-1 mod G, which
  // exists because G has a constant term.
  logic [5:0]       unwind_count;
  logic             unwinding;
  logic [WIDTH-1:0] state_back;

  assign unwinding  = UNWIND && (unwind_count != '0);
  assign state_back = {state[0], (state[WIDTH-1:1] ^ (state[0] ? POLYNOMIAL[WIDTH-1:1] : '0))};

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid   <= 1'b0;
      done         <= 1'b0;
      unwind_count <= '0;
    end else begin
      term_valid <= data_valid;
      done       <= 1'b0;
      if (term_valid && term_last) begin
        if (UNWIND && term_unwind != '0)
          unwind_count <= term_unwind;
        else
          done <= 1'b1;
      end
      if (unwinding) begin
        unwind_count <= unwind_count - 6'd1;
        if (unwind_count == 6'd1)
          done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first)
        state <= data_term;
      else
        state <= state_next ^ data_term;
    end else if (unwinding) begin
      state <= state_back;
    end
  end

  // Parity bit i is register bit WIDTH-1-i
  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      parity[i] = state[WIDTH-1-i];
  end

endmodule
