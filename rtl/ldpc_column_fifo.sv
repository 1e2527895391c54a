// ============================================================================
// ldpc_column_fifo.sv -- output column FIFO of the LDPC engine
// ============================================================================

module ldpc_column_fifo #(
  parameter int ROW_UNITS = 2,
  parameter int DEPTH     = 2
) (
  input  logic                     clk,
  input  logic                     data_clk,
  input  logic                     rst,
  input  logic                     single_push,
  input  logic [383:0]             single_data,
  input  logic                     single_last,
  input  logic [8:0]               single_bits,
  input  logic [1:0]               row_push,
  input  logic [ROW_UNITS*384-1:0] row_data,
  input  logic                     row_last,
  input  logic [8:0]               row_bits,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [383:0]             head_data,
  output logic [8:0]               head_bits,
  output logic                     head_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [383:0]            entry_data [DEPTH];
  logic [8:0]              entry_bits [DEPTH];
  logic [DEPTH-1:0]        entry_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]              count;
  logic [2:0]              pushed;

  function automatic logic [POINTER_BITS-1:0] wrap(input int position);
    return POINTER_BITS'(position % DEPTH);
  endfunction

  // ==========================================================================
  // Input lanes
  // ==========================================================================

  // The engine never pushes a single column and row sums in one cycle, so a
  // single column takes lane 0 and each entry chooses among ROW_UNITS lanes
  logic [383:0]         lane_data [ROW_UNITS];
  logic [ROW_UNITS-1:0] lane_last;
  logic [8:0]           lane_bits;

  assign pushed    = 3'(row_push) + 3'(single_push);
  assign lane_bits = single_push ? single_bits : row_bits;

  always_comb begin
    for (int lane = 0; lane < ROW_UNITS; lane++) begin
      lane_data[lane] = row_data[lane*384 +: 384];
      lane_last[lane] = row_last && (lane == int'(row_push) - 1);
    end
    if (single_push) begin
      lane_data[0] = single_data;
      lane_last[0] = single_last;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      entry_last    <= '0;
    end else begin
      write_pointer <= wrap(int'(write_pointer) + int'(pushed));
      if (pop) begin
        read_pointer <= wrap(int'(read_pointer) + 1);
      end
      count <= count + pushed - 3'(pop);
      for (int lane = 0; lane < ROW_UNITS; lane++) begin
        if (lane < int'(pushed)) begin
          entry_last[wrap(int'(write_pointer) + lane)] <= lane_last[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < ROW_UNITS; lane++) begin
      if (lane < int'(pushed)) begin
        entry_data[wrap(int'(write_pointer) + lane)] <= lane_data[lane];
        entry_bits[wrap(int'(write_pointer) + lane)] <= lane_bits;
      end
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry_data[read_pointer];
  // Entries are not reset, so an empty FIFO shows zero rather than an
  // unknown width to the rate matcher's ready logic
  assign head_bits  = head_valid ? entry_bits[read_pointer] : 9'd0;
  assign head_last  = entry_last[read_pointer];

endmodule
