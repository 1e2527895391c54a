// ============================================================================
// desc_queue.sv -- descriptor link, word alignment and descriptor FIFO
// ============================================================================

module desc_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  output logic        dq_valid,
  input  logic        dq_ready,
  output logic [63:0] dq_word0,
  output logic [63:0] dq_word1,

  output logic        dq_error_malformed,
  output logic [5:0]  dq_level
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // The pin flops load every cycle with no enable or reset in front of them.
  // A word counts only if desc_ready was high in the cycle it was on the
  // link, which ready_seen records.
  logic        link_valid;
  logic [63:0] link_data;
  logic        ready_seen;
  logic        ready_reg;
  logic        word_accepted;

  always_ff @(posedge clk) begin
    link_valid <= desc_valid;
    link_data  <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= ready_reg;
  end

  assign desc_ready    = ready_reg;
  assign word_accepted = link_valid & ready_seen;

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Word 0 is written into its slot on arrival and the slot is committed
  // with word 1. An unmarked word with no word 0 held is discarded, which
  // also covers the words seen after reset.
  logic       word_first;
  logic       word0_held;
  logic [4:0] write_slot;
  logic       ram_write;
  logic [5:0] ram_write_address;
  logic       commit;
  logic       commit_visible;

  assign word_first        = link_data[0];
  assign ram_write         = word_accepted & (word_first | word0_held);
  assign ram_write_address = {write_slot, ~word_first};
  assign commit            = word_accepted & ~word_first & word0_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      word0_held         <= 1'b0;
      write_slot         <= '0;
      dq_error_malformed <= 1'b0;
      commit_visible     <= 1'b0;
    end else begin
      if (word_accepted)
        word0_held <= word_first;
      if (commit)
        write_slot <= write_slot + 5'd1;
      dq_error_malformed <= word_accepted & word_first & word0_held;
      commit_visible     <= commit;
    end
  end

  // ==========================================================================
  // Occupancy and ready
  // ==========================================================================

  // stored counts committed descriptors not yet popped. Ready is dropped at
  // 31 so that one slot is always free for a word 0 in assembly, and the
  // word already in the port register can still land.
  logic       pop;
  logic [5:0] stored;
  logic [5:0] stored_next;
  logic [5:0] level;

  assign stored_next = stored + 6'(commit) - 6'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored    <= '0;
      level     <= '0;
      ready_reg <= 1'b0;
    end else begin
      stored    <= stored_next;
      level     <= level + 6'(commit_visible) - 6'(pop);
      ready_reg <= (stored_next <= 6'd30);
    end
  end

  assign dq_level = level;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        ram_read;
  logic [5:0]  ram_read_address;
  logic [63:0] ram_read_data;

  sram_desc u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .we      (ram_write),
    .waddr   (ram_write_address),
    .wdata   (link_data),
    .re      (ram_read),
    .raddr   (ram_read_address),
    .rdata   (ram_read_data)
  );

  // ==========================================================================
  // Head fetch
  // ==========================================================================

  // The head descriptor is read as two words and held on dq_* until the
  // front end pops it. level only counts commits a cycle after their write,
  // so a read never meets a write to the same word.
  logic [4:0] read_slot;
  logic       fetching;
  logic [2:0] fetch_stage;
  logic       fetch_word1;
  logic       word0_return;
  logic       word1_return;
  logic       output_valid;
  logic       fetch_start;

  // Word 0 is read in the cycle of fetch_start and word 1 in the next, and
  // each returns two cycles after its read
  assign fetch_word1  = fetch_stage[0];
  assign word0_return = fetch_stage[1];
  assign word1_return = fetch_stage[2];

  assign fetch_start      = ~output_valid & ~fetching & (level != '0);
  assign ram_read         = fetch_start | fetch_word1;
  assign ram_read_address = {read_slot, fetch_word1};
  assign pop              = output_valid & dq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot    <= '0;
      fetching     <= 1'b0;
      fetch_stage  <= '0;
      output_valid <= 1'b0;
    end else begin
      fetch_stage  <= {fetch_stage[1:0], fetch_start};
      if (fetch_start)
        fetching <= 1'b1;
      if (word1_return) begin
        fetching     <= 1'b0;
        output_valid <= 1'b1;
      end
      if (pop) begin
        output_valid <= 1'b0;
        read_slot    <= read_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word0_return)
      dq_word0 <= ram_read_data;
    if (word1_return)
      dq_word1 <= ram_read_data;
  end

  assign dq_valid = output_valid;

endmodule
