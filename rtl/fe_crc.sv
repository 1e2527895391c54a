// ============================================================================
// fe_crc.sv -- 64-bit parallel CRC with a pipelined data term
// ============================================================================

module fe_crc #(
  parameter int               WIDTH      = 24,
  parameter logic [WIDTH-1:0] POLYNOMIAL = 24'h864CFB
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             data_valid,
  input  logic             data_first,
  input  logic             data_last,
  input  logic [63:0]      data,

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
  logic [WIDTH-1:0] state;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      data_next[i]  = ^(data & DATA_MASK[i*64 +: 64]);
      state_next[i] = ^(state & STATE_MASK[i*WIDTH +: WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    data_term  <= data_next;
    term_first <= data_first;
    term_last  <= data_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      done       <= 1'b0;
    end else begin
      term_valid <= data_valid;
      done       <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      if (term_first)
        state <= data_term;
      else
        state <= state_next ^ data_term;
    end
  end

  // Parity bit i is register bit WIDTH-1-i
  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      parity[i] = state[WIDTH-1-i];
  end

endmodule
