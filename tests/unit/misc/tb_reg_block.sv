// ============================================================================
// tb_reg_block.sv -- register block across both clocks and resets
// ============================================================================

module tb_reg_block;

  localparam logic [31:0] ID_VALUE = 32'h454E_0001;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERROR       = 16'h0008;
  localparam logic [15:0] ADDR_TB_DONE     = 16'h000C;
  localparam logic [15:0] ADDR_CB_DONE     = 16'h0010;
  localparam logic [15:0] ADDR_TB_DROPPED  = 16'h0014;
  localparam logic [15:0] ADDR_MASK_DATA   = 16'h0040;
  localparam logic [15:0] ADDR_MASK_COMMIT = 16'h0080;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 8;
  localparam int ACK_TIMEOUT       = 2000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic rst;
  logic reg_rst;

  always #0.5 clk = ~clk;
  always #2.5013 reg_clk = ~reg_clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset_out  (reg_rst)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         core_busy;
  logic         mask_commit_pending;
  logic [5:0]   dq_level;
  logic         dq_error_malformed;
  logic         fe_tb_dropped;
  logic [2:0]   fe_error;
  logic         tb_done;
  logic         cb_done;
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_index;
  logic         commit_pair;
  logic [511:0] commit_data;

  reg_block dut (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .core_busy           (core_busy),
    .mask_commit_pending (mask_commit_pending),
    .dq_level            (dq_level),
    .dq_error_malformed  (dq_error_malformed),
    .fe_tb_dropped       (fe_tb_dropped),
    .fe_error            (fe_error),
    .tb_done             (tb_done),
    .cb_done             (cb_done),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_index        (commit_index),
    .commit_pair         (commit_pair),
    .commit_data         (commit_data)
  );

  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors < 12)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Core-side model: events and the polar engine's commit handshake
  // ==========================================================================

  int           commit_delay;
  int           commits_seen;
  logic [5:0]   last_commit_index;
  logic         last_commit_pair;
  logic [511:0] last_commit_data;
  realtime      last_commit_time;
  int           commit_wait;
  logic         rst_last;

  // Event requests from the sequencer: counts still to be sent
  int tb_done_left;
  int cb_done_left;
  int dropped_left;
  int malformed_left;
  int error_kind;

  always @(posedge clk) begin
    tb_done            <= 1'b0;
    cb_done            <= 1'b0;
    fe_tb_dropped      <= 1'b0;
    dq_error_malformed <= 1'b0;
    fe_error           <= 3'($urandom);
    if (tb_done_left > 0 && $urandom % 2 == 0) begin
      tb_done      <= 1'b1;
      tb_done_left <= tb_done_left - 1;
    end
    if (cb_done_left > 0 && $urandom % 2 == 0) begin
      cb_done      <= 1'b1;
      cb_done_left <= cb_done_left - 1;
    end
    if (dropped_left > 0 && $urandom % 2 == 0) begin
      fe_tb_dropped <= 1'b1;
      fe_error      <= 3'(1 << error_kind);
      dropped_left  <= dropped_left - 1;
    end
    if (malformed_left > 0 && $urandom % 2 == 0) begin
      dq_error_malformed <= 1'b1;
      malformed_left     <= malformed_left - 1;
    end
  end

  always @(posedge clk) begin
    commit_ready <= 1'b0;
    if (rst) begin
      mask_commit_pending <= 1'b0;
      commit_wait         <= 0;
    end else if (commit_valid && !commit_ready) begin
      mask_commit_pending <= 1'b1;
      if (commit_wait >= commit_delay) begin
        commit_ready      <= 1'b1;
        commit_wait       <= 0;
        commits_seen      <= commits_seen + 1;
        last_commit_index <= commit_index;
        last_commit_pair  <= commit_pair;
        last_commit_data  <= commit_data;
        last_commit_time  <= $realtime;
      end else begin
        commit_wait <= commit_wait + 1;
      end
    end else begin
      mask_commit_pending <= 1'b0;
    end
    rst_last <= rst;
    if (rst && rst_last && commit_valid)
      fail("commit_valid high in core reset");
  end

  // ==========================================================================
  // Port protocol checks
  // ==========================================================================

  // The synchronised reset lags reg_rst_n by up to three cycles, and an
  // acknowledge already on its way may still appear in that time.
  localparam int RESET_GRACE = 3;

  logic ack_last;
  logic reg_rst_last;
  logic port_settled;
  int   reg_rst_low;

  always @(posedge reg_clk)
    reg_rst_low <= reg_rst_n ? 0 : reg_rst_low + 1;

  // Checks start once the synchronised reset has acted, since the run
  // begins from random flop contents.
  always @(posedge reg_clk) begin
    ack_last     <= reg_ack;
    reg_rst_last <= reg_rst;
    if (reg_rst && reg_rst_last)
      port_settled <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (port_settled) begin
      if (reg_ack && ack_last)
        fail("reg_ack high for two cycles");
      if (reg_ack && !reg_req && !(!reg_rst_n && reg_rst_low < RESET_GRACE))
        fail("reg_ack without reg_req");
      if (reg_ack && reg_rst && reg_rst_low >= RESET_GRACE)
        fail("reg_ack while the port is in reset");
    end
  end

  // Four-state check of the control outputs once reset has acted
  logic port_reset_seen;
  logic core_reset_seen;

  always @(posedge reg_clk) begin
    port_reset_seen <= reg_rst | port_reset_seen;
    if (port_reset_seen && !reg_rst && reg_ack === 1'bx)
      fail("unknown reg_ack");
  end

  always @(posedge clk) begin
    core_reset_seen <= rst | core_reset_seen;
    if (core_reset_seen && !rst && commit_valid === 1'bx)
      fail("unknown commit_valid");
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  int  port_reset_at;
  int  port_reset_length;
  bit  port_in_reset;

  task automatic port_reset(input int length);
    reg_req       = 1'b0;
    reg_rst_n     = 1'b0;
    port_in_reset = 1'b1;
    repeat (length) @(negedge reg_clk);
    reg_rst_n     = 1'b1;
    port_in_reset = 1'b0;
  endtask

  // Starts at a falling reg_clk edge and returns at one. A port reset
  // scheduled by port_reset_at abandons the access (completed = 0).
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    waited    = 0;
    completed = 1'b0;
    read_data = '0;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        read_data = reg_rdata;
        completed = 1'b1;
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited == port_reset_at) begin
        port_reset_at = -1;
        port_reset(port_reset_length);
        return;
      end
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %04h", address));
        reg_req = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit          completed;
    access(1'b0, address, '0, data, completed);
    if (!completed || data !== value)
      fail($sformatf("%s read %h, expected %h", name, data, value));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          completed;
    access(1'b1, address, value, data, completed);
    if (!completed)
      fail($sformatf("write to %04h not acknowledged", address));
  endtask

  // Core reset of the minimum length, starting delay clk cycles from now
  int core_resets_done;

  task automatic core_reset_later(input int delay, input int length);
    fork
      begin
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        core_resets_done++;
      end
    join_none
  endtask

  // ==========================================================================
  // Reference values
  // ==========================================================================

  logic [31:0] staging_model [16];
  logic [31:0] staging_other [16];
  bit          staging_either [16];
  int          tb_done_model;
  int          cb_done_model;
  int          dropped_model;
  logic [2:0]  error_model;

  task automatic core_was_reset();
    tb_done_model = 0;
    cb_done_model = 0;
    dropped_model = 0;
    error_model   = '0;
  endtask

  task automatic wait_core_quiet();
    while (tb_done_left != 0 || cb_done_left != 0 || dropped_left != 0 || malformed_left != 0)
      @(negedge reg_clk);
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic check_staging();
    logic [31:0] data;
    bit          completed;
    for (int w = 0; w < 16; w++) begin
      access(1'b0, ADDR_MASK_DATA + 16'(4 * w), '0, data, completed);
      if (!completed)
        fail("staging read not acknowledged");
      else if (staging_either[w] && (data === staging_model[w] || data === staging_other[w]))
        staging_model[w] = data;
      else if (data !== staging_model[w])
        fail($sformatf("MASK_DATA%0d read %h, expected %h", w, data, staging_model[w]));
      staging_either[w] = 1'b0;
    end
  endtask

  task automatic check_counters();
    wait_core_quiet();
    expect_read(ADDR_TB_DONE,    32'(tb_done_model), "TB_DONE");
    expect_read(ADDR_CB_DONE,    32'(cb_done_model), "CB_DONE");
    expect_read(ADDR_TB_DROPPED, 32'(dropped_model), "TB_DROPPED");
    expect_read(ADDR_ERROR,      {29'd0, error_model}, "ERROR");
  endtask

  function automatic logic [31:0] status_value();
    return {23'd0, 1'b0, dq_level, commit_valid | mask_commit_pending, core_busy};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int reset_sweeps;

  initial begin
    logic [31:0] data;
    bit          completed;

    errors           = 0;
    commits_seen     = 0;
    commit_delay     = 3;
    tb_done_left     = 0;
    cb_done_left     = 0;
    dropped_left     = 0;
    malformed_left   = 0;
    error_kind       = 0;
    port_reset_at    = -1;
    port_in_reset    = 1'b0;
    reset_sweeps     = 0;
    port_reset_seen  = 1'b0;
    core_reset_seen  = 1'b0;
    port_settled     = 1'b0;
    ack_last         = 1'b0;
    reg_rst_last     = 1'b0;
    rst_last         = 1'b0;
    core_resets_done = 0;
    core_busy        = 1'b0;
    dq_level         = 6'd0;
    reg_req          = 1'b0;
    reg_we           = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    rst_n            = 1'b0;
    reg_rst_n        = 1'b0;
    for (int w = 0; w < 16; w++)
      staging_either[w] = 1'b0;
    core_was_reset();

    // Both resets, then an access in the first cycle after them
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "ID after reset");
    repeat (10) @(negedge reg_clk);

    // ------------------------------------------------------------------------
    // Plain accesses
    // ------------------------------------------------------------------------

    expect_read(16'h0100, 32'd0, "unused address");
    expect_read(16'h0042, 32'd0, "unaligned address");
    expect_read(16'hFFFC, 32'd0, "top address");
    write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    for (int w = 0; w < 16; w++) begin
      staging_model[w] = $urandom;
      write(ADDR_MASK_DATA + 16'(4 * w), staging_model[w]);
    end
    check_staging();

    for (int n = 0; n < 20; n++) begin
      core_busy = 1'($urandom);
      dq_level  = 6'($urandom % 33);
      repeat (3) @(negedge reg_clk);
      expect_read(ADDR_STATUS, status_value(), "STATUS");
    end
    core_busy = 1'b0;

    // ------------------------------------------------------------------------
    // Counters and sticky errors
    // ------------------------------------------------------------------------

    tb_done_left   = 37;
    cb_done_left   = 101;
    dropped_left   = 5;
    error_kind     = 1;
    malformed_left = 3;
    tb_done_model += 37;
    cb_done_model += 101;
    dropped_model += 8;
    error_model    = 3'b011;
    check_counters();
    write(ADDR_ERROR, 32'h0000_0002);
    error_model = 3'b001;
    expect_read(ADDR_ERROR, {29'd0, error_model}, "ERROR after clearing bit 1");
    dropped_left = 2;
    error_kind   = 2;
    dropped_model += 2;
    error_model    = 3'b101;
    check_counters();
    write(ADDR_ERROR, 32'h0000_0007);
    error_model = 3'b000;
    expect_read(ADDR_ERROR, 32'd0, "ERROR after clearing all");

    // ------------------------------------------------------------------------
    // Mask commits
    // ------------------------------------------------------------------------

    for (int n = 0; n < 6; n++) begin
      logic [5:0] row;
      logic       pair;
      realtime    blocked_write_done;
      row  = 6'($urandom);
      pair = 1'($urandom);
      for (int w = 0; w < 16; w++) begin
        staging_model[w] = $urandom;
        write(ADDR_MASK_DATA + 16'(4 * w), staging_model[w]);
      end
      commit_delay = (n % 2 == 0) ? 400 : 2;
      write(ADDR_MASK_COMMIT, {23'd0, pair, 2'd0, row});

      // Status shows the commit, and a staging write waits for it
      if (n % 2 == 0) begin
        data = status_value();
        expect_read(ADDR_STATUS, data | 32'h2, "STATUS during a commit");
        write(ADDR_MASK_DATA + 16'd4, 32'h5A5A_A5A5);
        blocked_write_done = $realtime;
        if (blocked_write_done < last_commit_time || commits_seen != n + 1)
          fail("staging write completed during a pending commit");
      end
      while (commits_seen != n + 1)
        @(negedge reg_clk);
      if (last_commit_index !== row || last_commit_pair !== pair)
        fail($sformatf("commit of row %0d pair %b, expected row %0d pair %b",
                       last_commit_index, last_commit_pair, row, pair));
      for (int w = 0; w < 16; w++)
        if (last_commit_data[32 * w +: 32] !== staging_model[w])
          fail($sformatf("commit word %0d %h, expected %h", w, last_commit_data[32 * w +: 32], staging_model[w]));
      if (n % 2 == 0)
        staging_model[1] = 32'h5A5A_A5A5;
      repeat (5) @(negedge reg_clk);
      expect_read(ADDR_STATUS, status_value(), "STATUS after a commit");
    end
    check_staging();

    // ------------------------------------------------------------------------
    // Core reset alone, in every cycle of a crossing
    // ------------------------------------------------------------------------

    commit_delay = 2;
    for (int offset = 0; offset < 40; offset++) begin
      logic [15:0] address;
      logic        is_write;
      int          word;
      logic [31:0] value;
      int          resets_before;
      word          = offset % 16;
      is_write      = (offset % 3) != 2;
      address       = is_write ? ADDR_MASK_DATA + 16'(4 * word) : ADDR_STATUS;
      value         = $urandom;
      resets_before = core_resets_done;
      core_reset_later(offset, CORE_RESET_CYCLES);
      access(is_write, address, value, data, completed);
      if (!completed)
        fail("access lost in a core reset");
      if (is_write) begin
        staging_other[word]  = value;
        staging_either[word] = 1'b1;
      end else if (data !== 32'd0 && data !== 32'h100 && data !== status_value()) begin
        fail($sformatf("STATUS read %h across a core reset", data));
      end
      while (core_resets_done == resets_before)
        @(negedge reg_clk);
      repeat (8) @(negedge reg_clk);
      expect_read(ADDR_STATUS, status_value(), "STATUS after a core reset");
      core_was_reset();
      reset_sweeps++;
    end
    check_staging();
    check_counters();

    // An access in the first cycle after a core reset
    for (int n = 0; n < 10; n++) begin
      int resets_before;
      resets_before = core_resets_done;
      repeat (n) @(negedge clk);
      core_reset_later(0, CORE_RESET_CYCLES);
      while (core_resets_done == resets_before)
        @(negedge reg_clk);
      access(1'b0, ADDR_STATUS, '0, data, completed);
      if (!completed || (data !== 32'h100 && data !== 32'd0 && data !== status_value()))
        fail($sformatf("STATUS read %h in the first cycle after a core reset", data));
      expect_read(ADDR_STATUS, status_value(), "STATUS after a core reset");
      reset_sweeps++;
    end

    // Accesses while the core is held in reset complete without effect
    core_reset_later(0, 200);
    repeat (8) @(negedge reg_clk);
    expect_read(ADDR_STATUS, 32'h100, "STATUS in core reset");
    expect_read(ADDR_ID, ID_VALUE, "ID in core reset");
    expect_read(ADDR_MASK_DATA + 16'd8, 32'd0, "MASK_DATA2 in core reset");
    access(1'b1, ADDR_MASK_DATA + 16'd8, ~staging_model[2], data, completed);
    if (!completed || data !== 32'd0)
      fail("write in core reset");
    write(ADDR_MASK_COMMIT, 32'h0000_0003);
    while (!rst_n)
      @(negedge reg_clk);
    repeat (8) @(negedge reg_clk);
    if (commits_seen != 6)
      fail("commit written during a core reset");
    check_staging();

    // ------------------------------------------------------------------------
    // Register-port reset alone, in every cycle of a crossing
    // ------------------------------------------------------------------------

    for (int offset = 1; offset < 12; offset++) begin
      logic        is_write;
      int          word;
      logic [31:0] value;
      word              = offset % 16;
      is_write          = (offset % 2) == 0;
      value             = $urandom;
      tb_done_left      = 3;
      tb_done_model    += 3;
      port_reset_at     = offset;
      port_reset_length = PORT_RESET_CYCLES;
      access(is_write, is_write ? ADDR_MASK_DATA + 16'(4 * word) : ADDR_TB_DONE, value, data, completed);
      if (completed && port_reset_at >= 0)
        port_reset_at = -1;
      if (is_write && !completed) begin
        staging_other[word]  = value;
        staging_either[word] = 1'b1;
      end else if (is_write) begin
        staging_model[word] = value;
      end

      // First cycle after the port reset
      expect_read(ADDR_ID, ID_VALUE, "ID in the first cycle after a port reset");
      reset_sweeps++;
    end
    check_staging();
    check_counters();

    // ------------------------------------------------------------------------
    // Both resets together, then a commit
    // ------------------------------------------------------------------------

    @(negedge reg_clk);
    core_reset_later(3, CORE_RESET_CYCLES);
    port_reset(PORT_RESET_CYCLES);
    wait (rst_n == 1'b1);
    core_was_reset();
    repeat (4) @(negedge reg_clk);
    write(ADDR_MASK_COMMIT, 32'h0000_0105);
    while (commits_seen == 0 || last_commit_index != 6'd5)
      @(negedge reg_clk);
    check_counters();

    if (errors == 0)
      $display("TEST PASS tb_reg_block (%0d reset sweeps, %0d commits)", reset_sweeps, commits_seen);
    else
      $display("TEST FAIL tb_reg_block (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("TEST FAIL tb_reg_block (watchdog)");
    $finish;
  end

endmodule
