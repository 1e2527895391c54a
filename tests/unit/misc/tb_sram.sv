// ============================================================================
// tb_sram.sv -- random test of one SRAM wrapper and its model
// ============================================================================

module tb_sram #(
  parameter int KIND        = 0,
  parameter int ADDR_WIDTH  = 8,
  parameter int DATA_WIDTH  = 128,
  parameter int OPERATIONS  = 4000
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic                  clk = 1'b0;
  logic                  ce;
  logic                  we;
  logic                  re;
  logic [ADDR_WIDTH-1:0] addr;
  logic [ADDR_WIDTH-1:0] raddr;
  logic [DATA_WIDTH-1:0] wdata;
  logic [DATA_WIDTH-1:0] rdata;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  if (KIND == 0) begin : g_cb_bank
    sram_cb_bank dut (.clk, .scan_en(1'b0), .ce, .we, .addr, .wdata, .rdata);
  end else if (KIND == 1) begin : g_cbuf_bank
    sram_cbuf_bank dut (.clk, .scan_en(1'b0), .ce, .we, .addr, .wdata, .rdata);
  end else if (KIND == 2) begin : g_pingpong
    sram_pingpong dut (.clk, .scan_en(1'b0), .ce, .we, .addr, .wdata, .rdata);
  end else if (KIND == 3) begin : g_mask
    sram_mask dut (.clk, .scan_en(1'b0), .ce, .we, .addr, .wdata, .rdata);
  end else begin : g_desc
    sram_desc dut (.clk, .scan_en(1'b0), .we, .waddr(addr), .wdata, .re, .raddr, .rdata);
  end

  // ==========================================================================
  // Reference and checks
  // ==========================================================================

  logic [DATA_WIDTH-1:0] reference [DEPTH];
  logic [DATA_WIDTH-1:0] stage_value;
  logic                  stage_valid;
  logic [DATA_WIDTH-1:0] expected;
  logic                  expected_valid;
  int                    errors;
  int                    reads;

  function automatic logic [DATA_WIDTH-1:0] random_word(input int style);
    logic [DATA_WIDTH-1:0] word;
    for (int i = 0; i < DATA_WIDTH; i += 32)
      word[i +: 32] = $urandom;
    if (style == 0)
      word = '1;
    else if (style == 1)
      word = '0;
    return word;
  endfunction

  initial begin
    errors         = 0;
    reads          = 0;
    stage_valid    = 1'b0;
    expected_valid = 1'b0;
    ce             = 1'b0;
    we             = 1'b0;
    re             = 1'b0;
    addr           = '0;
    raddr          = '0;
    wdata          = '0;

    // Fill every word once
    for (int i = 0; i < DEPTH; i++) begin
      @(negedge clk);
      ce    = 1'b1;
      we    = 1'b1;
      re    = 1'b0;
      addr  = ADDR_WIDTH'(i);
      wdata = random_word(0);
      reference[i] = wdata;
    end

    // Random traffic on a few addresses, with idle and write cycles
    for (int n = 0; n < OPERATIONS; n++) begin
      @(negedge clk);

      if (expected_valid && rdata !== expected) begin
        errors++;
        if (errors < 5)
          $display("ERROR kind %0d op %0d: rdata %h expected %h", KIND, n, rdata, expected);
      end

      if (stage_valid) begin
        expected       = stage_value;
        expected_valid = 1'b1;
      end

      ce    = ($urandom % 4) != 0;
      we    = ce && ($urandom % 2 == 0);
      addr  = ADDR_WIDTH'($urandom % 8);
      raddr = ADDR_WIDTH'($urandom % 8);
      wdata = random_word($urandom % 4);

      if (KIND == 4) begin
        re          = ($urandom % 3) != 0;
        stage_valid = re;
        stage_value = reference[raddr];
      end else begin
        stage_valid = ce && !we;
        stage_value = reference[addr];
      end
      if (stage_valid)
        reads++;

      if (we)
        reference[addr] = wdata;
    end

    if (errors == 0 && reads > OPERATIONS / 4)
      $display("TEST PASS tb_sram kind %0d (%0d reads)", KIND, reads);
    else
      $display("TEST FAIL tb_sram kind %0d (%0d errors)", KIND, errors);
    $finish;
  end

endmodule
