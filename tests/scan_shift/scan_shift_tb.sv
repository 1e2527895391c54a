// ============================================================================
// scan_shift_tb.sv -- flushes a marker and a pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS  = 10.0;
  localparam int  MARKER_AT  = MAX_LENGTH + 8;
  localparam int  PATTERN_AT = MARKER_AT + 2 * MAX_LENGTH + 8;
  localparam int  LAST_CYCLE = PATTERN_AT + 3 * MAX_LENGTH + 8;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        pld_tvalid;
  logic        pld_tready;
  logic [63:0] pld_tdata;
  logic        pld_tlast;
  logic        out_tvalid;
  logic        out_tready;
  logic [63:0] out_tdata;
  logic        out_tlast;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  channel_encoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .pld_tvalid (pld_tvalid),
    .pld_tready (pld_tready),
    .pld_tdata  (pld_tdata),
    .pld_tlast  (pld_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift in phase. Chain 15 alone is on reg_clk, so no hop
  // crosses between them.
  always #(PERIOD_NS / 2) clk = ~clk;
  assign reg_clk = clk;

  initial begin
    rst_n      = 1'b1;
    reg_rst_n  = 1'b1;
    desc_valid = 1'b0;
    desc_data  = '0;
    pld_tvalid = 1'b0;
    pld_tdata  = '0;
    pld_tlast  = 1'b0;
    out_tready = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b1;
    scan_in    = '0;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A zero fill, one marker cycle, then a pseudo-random pattern of 2x the
  // chain length followed by a flush of one length. Inputs change and
  // outputs are sampled at the falling edge, so a bit driven in cycle n
  // leaves a chain of length L in cycle n + L.
  logic [CHAINS-1:0] driven         [LAST_CYCLE + 1];
  logic [31:0]       pattern_state  [CHAINS];
  logic [CHAINS-1:0] baseline;
  logic [CHAINS-1:0] marker_value;
  int                marker_length  [CHAINS];
  int                compared       [CHAINS];
  int                mismatches     [CHAINS];
  int                first_mismatch [CHAINS];
  int                cycle = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain]  = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      marker_length[chain]  = 0;
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(negedge clk) begin
    logic [CHAINS-1:0] next_in;
    int                length;
    int                source;

    // Sample
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle == MARKER_AT)
        baseline[chain] = scan_out[chain];
      if (cycle > MARKER_AT && cycle < PATTERN_AT && marker_length[chain] == 0
          && scan_out[chain] !== baseline[chain]) begin
        marker_length[chain] = cycle - MARKER_AT;
        marker_value[chain]  = scan_out[chain];
      end

      length = LENGTH[chain] > 0 ? LENGTH[chain] : marker_length[chain];
      source = cycle - length;
      if (length > 0 && source >= PATTERN_AT && source < PATTERN_AT + 2 * length) begin
        compared[chain]++;
        if (scan_out[chain] !== (driven[source][chain] ^ INVERT[chain])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = source - PATTERN_AT;
        end
      end
    end

    // Drive
    next_in = '0;
    if (cycle == MARKER_AT)
      next_in = '1;
    if (cycle >= PATTERN_AT) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_state[chain] = xorshift(pattern_state[chain]);
        next_in[chain]       = pattern_state[chain][0];
      end
    end
    driven[cycle] = next_in;
    scan_in       = next_in;

    if (cycle == LAST_CYCLE)
      report();
    cycle++;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    int passed = 0;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string problem = "";
      if (LENGTH[chain] == 0)
        problem = "not traced";
      else if (marker_length[chain] == 0)
        problem = $sformatf("no marker within %0d cycles", PATTERN_AT - MARKER_AT);
      else if (marker_length[chain] != LENGTH[chain])
        problem = $sformatf("marker after %0d cycles, traced length %0d", marker_length[chain], LENGTH[chain]);
      else if (baseline[chain] !== INVERT[chain] || marker_value[chain] !== !INVERT[chain])
        problem = $sformatf("marker polarity %b after a zero fill of %b, traced %s", marker_value[chain],
                            baseline[chain], INVERT[chain] ? "inverting" : "non-inverting");
      else if (compared[chain] != 2 * LENGTH[chain])
        problem = $sformatf("%0d of %0d pattern bits compared", compared[chain], 2 * LENGTH[chain]);
      else if (mismatches[chain] != 0)
        problem = $sformatf("%0d of %0d pattern bits wrong, first at bit %0d", mismatches[chain],
                            compared[chain], first_mismatch[chain]);

      if (problem == "") begin
        string polarity = INVERT[chain] ? "inverting" : "non-inverting";
        passed++;
        $display("PASS chain %2d  %4d flops  %4d bits compared  %s", chain, LENGTH[chain],
                 compared[chain], polarity);
      end else begin
        failed++;
        $display("FAIL chain %2d  %s", chain, problem);
      end
    end
    if (STRUCTURE_ERRORS != 0)
      $display("FAIL %0d scan flops are not on exactly one chain", STRUCTURE_ERRORS);
    $display("%0d chains passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
