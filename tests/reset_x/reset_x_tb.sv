// ============================================================================
// reset_x_tb.sv -- four-state reset check of the channel encoder
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Lengths
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int MAX_WORDS         = 4096;
  localparam int MAX_BEATS         = 32768;
  localparam int MAX_WRITES        = 1024;
  localparam int ACK_TIMEOUT       = 100;

  localparam logic [31:0] ID_VALUE = 32'h454E_0001;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Offset so that the two clocks never share an edge
  initial begin
    reg_clk = 1'b0;
    #0.2;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Internal probes
  // ==========================================================================

  // Valid, busy and pulse lines of the top (idle_flags) must be low once reset
  // has acted, and ready lines (ready_flags) must be known. The list is
  // generated because a netlist may drop or split some of these nets.
  `include "probes.svh"

  int clk_cycle = 0;

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================

  localparam int CHECK_COUNT = 11;

  localparam int CHECK_CORE_RESET_END = 0;
  localparam int CHECK_REG_RESET_END  = 1;
  localparam int CHECK_PORTS_IDLE     = 2;
  localparam int CHECK_STATE_IDLE     = 3;
  localparam int CHECK_REG_READ       = 4;
  localparam int CHECK_REG_WRITES     = 5;
  localparam int CHECK_PORTS_TRAFFIC  = 6;
  localparam int CHECK_STATE_TRAFFIC  = 7;
  localparam int CHECK_OUTPUT_BEATS   = 8;
  localparam int CHECK_DRAINED        = 9;
  localparam int CHECK_GATES_OPEN     = 10;

  string check_names [CHECK_COUNT];
  int    check_errors [CHECK_COUNT];
  bit    check_ran [CHECK_COUNT];

  initial begin
    check_names = '{
      "core_reset_end",
      "reg_reset_end",
      "ports_known_idle",
      "state_known_idle",
      "reg_read_after_reset",
      "reg_mask_writes",
      "ports_known_traffic",
      "state_known_traffic",
      "smoke_output_beats",
      "state_idle_after_traffic",
      "gates_open_in_reset"
    };
    for (int i = 0; i < CHECK_COUNT; i++) begin
      check_errors[i] = 0;
      check_ran[i]    = 1'b0;
    end
  end

  // The first error of each check and signal is printed
  localparam int SEEN_LIMIT = 256;

  string seen_keys [SEEN_LIMIT];
  int    seen_count = 0;

  task automatic report(input int check, input string message);
    string key;
    bit    seen;
    int    cut;
    check_errors[check]++;
    cut = 0;
    while (cut < message.len() && message[cut] != " ")
      cut++;
    key  = {check_names[check], ":", message.substr(0, cut - 1)};
    seen = 1'b0;
    for (int i = 0; i < seen_count; i++)
      if (seen_keys[i] == key)
        seen = 1'b1;
    if (!seen && seen_count < SEEN_LIMIT) begin
      seen_keys[seen_count] = key;
      seen_count++;
      $display("ERROR %s: %s (clk cycle %0d, %0.1f ns)", check_names[check], message,
               clk_cycle, $realtime);
    end
  endtask

  // Icarus 13 gives wrong answers from $isunknown, so a reduction XOR is
  // compared with x instead.
  function automatic bit unknown1(input logic value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit unknown64(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  // Synthesis removes flops that nothing reads and leaves their nets
  // floating, so a netlist run counts only x bits on internal probes.
  function automatic bit unknown_internal(input logic [142:0] value);
    for (int i = 0; i < 143; i++) begin
      if (value[i] === 1'bx)
        return 1'b1;
`ifndef NETLIST
      if (value[i] === 1'bz)
        return 1'b1;
`endif
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] desc_words [MAX_WORDS];
  logic [64:0] pld_beats  [MAX_BEATS];
  logic [64:0] out_beats  [MAX_BEATS];
  logic [51:0] reg_writes [MAX_WRITES];
  logic [31:0] counts     [4];

  int    descriptor_count;
  int    payload_count;
  int    output_count;
  int    write_count;
  string case_dir;
  int    idle_cycles;
  int    traffic_cycles;

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/smoke";
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 300;
    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles))
      traffic_cycles = 4000;

    $readmemh({case_dir, "/count.hex"}, counts);
    $readmemh({case_dir, "/desc.hex"}, desc_words);
    $readmemh({case_dir, "/pld.hex"}, pld_beats);
    $readmemh({case_dir, "/out.hex"}, out_beats);
    $readmemh({case_dir, "/regs.hex"}, reg_writes);

    descriptor_count = int'(counts[0]);
    payload_count    = int'(counts[1]);
    output_count     = int'(counts[2]);
    write_count      = int'(counts[3]);
    if (descriptor_count > MAX_WORDS || payload_count > MAX_BEATS || output_count > MAX_BEATS
        || write_count > MAX_WRITES) begin
      $display("CHECK FAIL case_size (%s is larger than the bench tables)", case_dir);
      $display("RESET_X DONE");
      $finish;
    end
  end

  // ==========================================================================
  // Phase control
  // ==========================================================================

  bit core_released = 1'b0;
  bit reg_released  = 1'b0;
  bit traffic_on    = 1'b0;
  bit traffic_phase = 1'b0;

  always @(posedge clk)
    clk_cycle++;

  initial begin
    scan_en    = 1'b0;
    scan_in    = '0;
    desc_valid = 1'b0;
    desc_data  = '0;
    pld_tvalid = 1'b0;
    pld_tdata  = '0;
    pld_tlast  = 1'b0;
    out_tready = 1'b1;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
  end

  // ==========================================================================
  // Core reset and its end state
  // ==========================================================================

  // The values seen at the last falling edge of reset are those left by the
  // sixteenth rising edge, so this is the state at the minimum length.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_ran[CHECK_CORE_RESET_END] = 1'b1;
    if (desc_ready !== 1'b0)
      report(CHECK_CORE_RESET_END, $sformatf("desc_ready is %b", desc_ready));
    if (pld_tready !== 1'b0)
      report(CHECK_CORE_RESET_END, $sformatf("pld_tready is %b", pld_tready));
    if (out_tvalid !== 1'b0)
      report(CHECK_CORE_RESET_END, $sformatf("out_tvalid is %b", out_tvalid));
    if (unknown1(out_tlast))
      report(CHECK_CORE_RESET_END, $sformatf("out_tlast is %b", out_tlast));
    for (int i = 0; i < IDLE_COUNT; i++) begin
      if (idle_names[i] == "rst")
        continue;
      if (idle_flags[i] !== 1'b0)
        report(CHECK_CORE_RESET_END, $sformatf("%s is %b", idle_names[i], idle_flags[i]));
    end
    if (probe_rst !== 1'b1)
      report(CHECK_CORE_RESET_END, $sformatf("rst is %b", probe_rst));
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // ==========================================================================
  // Register-port reset and its end state
  // ==========================================================================

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    check_ran[CHECK_REG_RESET_END] = 1'b1;
    if (reg_ack !== 1'b0)
      report(CHECK_REG_RESET_END, $sformatf("reg_ack is %b", reg_ack));
    if (probe_reg_rst !== 1'b1)
      report(CHECK_REG_RESET_END, $sformatf("reg_rst is %b", probe_reg_rst));
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
  end

  // ==========================================================================
  // Per-cycle checks, core domain
  // ==========================================================================

  // Every check samples at the falling edge, where zero-delay netlists have
  // settled and nothing on clk moves until the next rising edge.
  always @(negedge clk) begin
    if (core_released) begin
      int ports;
      int state;
      ports = traffic_phase ? CHECK_PORTS_TRAFFIC : CHECK_PORTS_IDLE;
      state = traffic_phase ? CHECK_STATE_TRAFFIC : CHECK_STATE_IDLE;
      check_ran[ports] = 1'b1;
      check_ran[state] = 1'b1;

      // Top ports
      if (unknown1(desc_ready))
        report(ports, $sformatf("desc_ready is %b", desc_ready));
      if (unknown1(pld_tready))
        report(ports, $sformatf("pld_tready is %b", pld_tready));
      if (unknown1(out_tvalid))
        report(ports, $sformatf("out_tvalid is %b", out_tvalid));
      if (unknown1(out_tlast))
        report(ports, $sformatf("out_tlast is %b", out_tlast));
      if (out_tvalid === 1'b1 && unknown64(out_tdata))
        report(ports, $sformatf("out_tdata is %h with out_tvalid high", out_tdata));

      // Internal flags
      for (int i = 0; i < IDLE_COUNT; i++)
        if (unknown_internal(143'(idle_flags[i])))
          report(state, $sformatf("%s is %b", idle_names[i], idle_flags[i]));
      for (int i = 0; i < READY_COUNT; i++)
        if (unknown_internal(143'(ready_flags[i])))
          report(state, $sformatf("%s is %b", ready_names[i], ready_flags[i]));

      // Data that its valid line qualifies
      if (unknown_internal(143'(probe_dq_level)))
        report(state, $sformatf("dq_level is %b", probe_dq_level));
      if (probe_fe_job_valid === 1'b1 && unknown_internal(probe_fe_job))
        report(state, $sformatf("fe_job is %b with fe_job_valid high", probe_fe_job));
      if ((probe_ldpc_job_valid === 1'b1 || probe_turbo_job_valid === 1'b1 || probe_polar_job_valid === 1'b1)
          && unknown_internal(probe_dispatch_job))
        report(state, $sformatf("dispatch_job is %b with an engine job valid", probe_dispatch_job));
      if (probe_rm_job_valid === 1'b1 && unknown_internal(probe_rm_job))
        report(state, $sformatf("rm_job is %b with rm_job_valid high", probe_rm_job));
      if (probe_fill_grant === 1'b1 && unknown_internal(143'(probe_fill_family)))
        report(state, $sformatf("fill_family is %b with fill_grant high", probe_fill_family));
      if (probe_rm_valid === 1'b1 && unknown_internal({probe_rm_last, probe_rm_data}))
        report(state, $sformatf("rm_data is %h, rm_last %b with rm_valid high", probe_rm_data, probe_rm_last));
      if (probe_fe_tb_dropped === 1'b1 && unknown_internal(143'(probe_fe_error)))
        report(state, $sformatf("fe_error is %b with fe_tb_dropped high", probe_fe_error));
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // A gate whose enable misses the reset can stay closed, or pass an unknown
  // clock that the simulator takes as an edge. Every gate is therefore required
  // to be open, not merely known, in each high phase while rst is asserted.
  bit reset_at_fall = 1'b0;

  always @(negedge clk) begin
    reset_at_fall = (probe_rst === 1'b1);
    if (core_released)
      for (int i = 0; i < GATE_COUNT; i++)
        if (unknown_internal(143'(gate_clocks[i])))
          report(traffic_phase ? CHECK_STATE_TRAFFIC : CHECK_STATE_IDLE,
                 $sformatf("%s.GCLK is %b in the low phase", gate_names[i], gate_clocks[i]));
  end

  always @(posedge clk) begin
    #0.25;
    if (reset_at_fall) begin
      check_ran[CHECK_GATES_OPEN] = 1'b1;
      for (int i = 0; i < GATE_COUNT; i++)
        if (gate_clocks[i] !== 1'b1)
          report(CHECK_GATES_OPEN, $sformatf("%s.GCLK is %b during reset", gate_names[i], gate_clocks[i]));
    end
    if (core_released)
      for (int i = 0; i < GATE_COUNT; i++)
        if (unknown_internal(143'(gate_clocks[i])))
          report(traffic_phase ? CHECK_STATE_TRAFFIC : CHECK_STATE_IDLE,
                 $sformatf("%s.GCLK is %b in the high phase", gate_names[i], gate_clocks[i]));
  end

  // ==========================================================================
  // Per-cycle checks, register domain
  // ==========================================================================

  always @(negedge reg_clk) begin
    if (reg_released) begin
      int ports;
      ports = traffic_phase ? CHECK_PORTS_TRAFFIC : CHECK_PORTS_IDLE;
      check_ran[ports] = 1'b1;
      if (unknown1(reg_ack))
        report(ports, $sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx)
        report(ports, $sformatf("reg_rdata is %h with reg_ack high", reg_rdata));
      if (unknown_internal(143'(probe_reg_rst)))
        report(ports, $sformatf("reg_rst is %b", probe_reg_rst));
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit acknowledged);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    acknowledged = 1'b0;
    while (!acknowledged && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data    = reg_rdata;
      end
    end

    // Request held to the end of the acknowledge cycle, then one idle cycle
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    @(negedge reg_clk);
  endtask

  // ==========================================================================
  // Stream drivers and output monitor
  // ==========================================================================

  int  desc_index   = 0;
  int  pld_index    = 0;
  int  out_index    = 0;
  bit  desc_pending = 1'b0;
  bit  pld_pending  = 1'b0;

  // A transfer is decided at one falling edge, takes place at the next rising
  // edge, and the driver moves on at the falling edge after it.
  always @(negedge clk) begin
    if (desc_pending)
      desc_index++;
    if (pld_pending)
      pld_index++;

    desc_valid = traffic_on && desc_index < descriptor_count;
    desc_data  = desc_valid ? desc_words[desc_index] : 64'd0;
    pld_tvalid = traffic_on && pld_index < payload_count;
    pld_tdata  = pld_tvalid ? pld_beats[pld_index][63:0] : 64'd0;
    pld_tlast  = pld_tvalid ? pld_beats[pld_index][64] : 1'b0;

    desc_pending = desc_valid && desc_ready === 1'b1;
    pld_pending  = pld_tvalid && pld_tready === 1'b1;

    if (traffic_phase && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      check_ran[CHECK_OUTPUT_BEATS] = 1'b1;
      if (out_index >= output_count)
        report(CHECK_OUTPUT_BEATS, $sformatf("extra beat %h", out_tdata));
      else if ({out_tlast, out_tdata} !== out_beats[out_index])
        report(CHECK_OUTPUT_BEATS, $sformatf("beat %0d is %h, expected %h", out_index,
                                             {out_tlast, out_tdata}, out_beats[out_index]));
      out_index++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] read_data;
    bit          acknowledged;
    int          waited;

    wait (core_released && reg_released);

    // Idle after reset
    repeat (idle_cycles) @(negedge clk);

    check_ran[CHECK_STATE_IDLE] = 1'b1;
    for (int i = 0; i < IDLE_COUNT; i++)
      if (idle_flags[i] !== 1'b0)
        report(CHECK_STATE_IDLE, $sformatf("%s is %b after %0d idle cycles", idle_names[i],
                                           idle_flags[i], idle_cycles));

    // First register read
    check_ran[CHECK_REG_READ] = 1'b1;
    reg_access(1'b0, 16'h0000, 32'd0, read_data, acknowledged);
    if (!acknowledged)
      report(CHECK_REG_READ, "no reg_ack on the ID read");
    else if (read_data !== ID_VALUE)
      report(CHECK_REG_READ, $sformatf("ID reads %h", read_data));
    reg_access(1'b0, 16'h0004, 32'd0, read_data, acknowledged);
    if (!acknowledged)
      report(CHECK_REG_READ, "no reg_ack on the STATUS read");
    else if ((^read_data) === 1'bx || read_data[0] !== 1'b0 || read_data[8] !== 1'b0)
      report(CHECK_REG_READ, $sformatf("STATUS reads %h", read_data));

    // Mask loading from the case
    traffic_phase = 1'b1;
    check_ran[CHECK_REG_WRITES] = 1'b1;
    for (int i = 0; i < write_count; i++) begin
      reg_access(1'b1, reg_writes[i][47:32], reg_writes[i][31:0], read_data, acknowledged);
      if (!acknowledged)
        report(CHECK_REG_WRITES, $sformatf("no reg_ack on write %0d", i));
    end
    waited = 0;
    while (probe_mask_commit_pending !== 1'b0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (probe_mask_commit_pending !== 1'b0)
      report(CHECK_REG_WRITES, "mask_commit_pending still high");

    // Traffic
    @(negedge clk);
    traffic_on = 1'b1;
    waited = 0;
    while (out_index < output_count && waited < traffic_cycles) begin
      @(negedge clk);
      waited++;
    end
    check_ran[CHECK_OUTPUT_BEATS] = 1'b1;
    if (out_index < output_count)
      report(CHECK_OUTPUT_BEATS, $sformatf("%0d of %0d beats after %0d cycles (%0d descriptor words, %0d payload beats taken)",
                                           out_index, output_count, waited, desc_index, pld_index));

    // Drained state
    repeat (200) @(negedge clk);
    check_ran[CHECK_DRAINED] = 1'b1;
    for (int i = 0; i < IDLE_COUNT; i++)
      if (idle_flags[i] !== 1'b0)
        report(CHECK_DRAINED, $sformatf("%s is %b after the traffic", idle_names[i],
                                        idle_flags[i]));
    if (out_index != output_count)
      report(CHECK_DRAINED, $sformatf("%0d output beats, expected %0d", out_index, output_count));

    // Verdict
    for (int i = 0; i < CHECK_COUNT; i++) begin
      if (!check_ran[i])
        $display("CHECK FAIL %s (not reached)", check_names[i]);
      else if (check_errors[i] != 0)
        $display("CHECK FAIL %s (%0d errors)", check_names[i], check_errors[i]);
      else
        $display("CHECK PASS %s", check_names[i]);
    end
    $display("RESET_X DONE");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    #(1.0 * (traffic_cycles + idle_cycles) + 6000.0);
    $display("ERROR watchdog expired at clk cycle %0d", clk_cycle);
    for (int i = 0; i < CHECK_COUNT; i++)
      $display("CHECK FAIL %s (watchdog)", check_names[i]);
    $display("RESET_X DONE");
    $finish;
  end

endmodule
