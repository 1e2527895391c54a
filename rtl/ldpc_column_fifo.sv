// ============================================================================
// ldpc_column_fifo.sv -- output column FIFO of the LDPC engine
// ============================================================================

module ldpc_column_fifo #(
  parameter int ROW_UNITS = 2,
  parameter int DEPTH     = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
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

  logic [DEPTH-1:0][383:0] entry_inverted;
  logic [DEPTH-1:0][8:0]   entry_bits;
  logic [DEPTH-1:0]        entry_last;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [ROW_UNITS-1:0]    lane_select;
  logic [DEPTH-1:0]        read_select;
  logic [2:0]              count;
  logic [2:0]              pushed;

  function automatic logic [POINTER_BITS-1:0] wrap(input int position);
    return POINTER_BITS'(position % DEPTH);
  endfunction

  // ==========================================================================
  // Input lanes
  // ==========================================================================

  // The engine never pushes a single column and row sums in one cycle, so a
  // single column takes lane 0. The single column is zero unless it is
  // pushed, so lane 0 ORs it onto the first row sum.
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
    lane_data[0] = single_data | (row_data[383:0] & {384{!single_push}});
    if (single_push) begin
      lane_last[0] = single_last;
    end
  end

  // Entry e belongs to bank e mod ROW_UNITS. A push fills consecutive
  // entries, so every bank takes a single lane in a cycle and its entries
  // share one input select. The lane and read selects are one-hot flops
  // beside the pointers, which keeps the wide selects AND-OR gates.
  // Only the lower lane selects are flops, and the last one is set when
  // none of them is. A held last select has the next state of the write
  // pointer's low bit, so synthesis merged the two, and sign-off's rtl
  // check then could not prove the entries behind it.
  logic [383:0] bank_data [ROW_UNITS];

  always_comb begin
    for (int bank = 0; bank < ROW_UNITS; bank++) begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < ROW_UNITS; lane++) begin
        bank_data[bank] = bank_data[bank] | (lane_data[lane] & {384{lane_select[(bank + ROW_UNITS - lane) % ROW_UNITS]}});
      end
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [ROW_UNITS-1:0] next_lane_select;

  assign next_lane_select = ROW_UNITS'(1) << (int'(wrap(int'(write_pointer) + int'(pushed))) % ROW_UNITS);

  if (ROW_UNITS == 1) begin : g_single_lane
    assign lane_select = 1'b1;
  end else begin : g_held_lanes
    logic [ROW_UNITS-2:0] held_select;

    always_ff @(posedge clk) begin
      if (rst)
        held_select <= (ROW_UNITS-1)'(1);
      else
        held_select <= next_lane_select[ROW_UNITS-2:0];
    end

    assign lane_select = {~|held_select, held_select};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      entry_last    <= '0;
    end else begin
      write_pointer <= wrap(int'(write_pointer) + int'(pushed));
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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

  // Each entry has its own clock gate in place of a load enable on every
  // data flop. The entries are packed arrays, because an unpacked array
  // written under several clocks is taken for a memory by synthesis. The
  // data is kept as its complement, which the row registers' inverted
  // outputs give without an inverter.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write;
    logic gated_clk;

    assign write = (int'(wrap(index + DEPTH - int'(write_pointer))) < int'(pushed));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_inverted[index] <= ~bank_data[index % ROW_UNITS];
      entry_bits[index] <= lane_bits;
    end
  end

  // Head
  logic [383:0] head_column;
  logic [8:0]   head_width;

  always_comb begin
    head_column = '0;
    head_width  = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_column = head_column | (~entry_inverted[index] & {384{read_select[index]}});
      head_width  = head_width | (entry_bits[index] & {9{read_select[index]}});
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = head_column;
  // Entries are not reset, so an empty FIFO shows zero rather than an
  // unknown width to the rate matcher's ready logic
  assign head_bits  = head_valid ? head_width : 9'd0;
  assign head_last  = |(entry_last & read_select);

endmodule
