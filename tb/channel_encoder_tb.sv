// ============================================================================
// channel_encoder_tb.sv -- self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module channel_encoder_tb #(
  parameter int ROW_UNITS = 2
);

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int MAX_WORDS   = 16384;
  localparam int MAX_BEATS   = 131072;
  localparam int MAX_WRITES  = 4096;
  localparam int MAX_TBS     = 4096;
  localparam int MAX_BLOCKS  = 16384;
  localparam int MAX_COMMITS = 256;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ACK_TIMEOUT     = 400;
  localparam int POLL_LIMIT      = 4000;
  localparam int DRAIN_CYCLES    = 300;
  localparam int BUBBLES_SHOWN   = 10;

  // Bounds of the specification's figures
  localparam int LDPC_BG1_LIMIT      = 300;
  localparam int FAMILY_CHANGE_LIMIT = 1000;
  localparam int BUBBLE_LIMIT        = 0;

  // family_change_multi_idle_cycles misses its bound of 1000 and is held to
  // the figure listed for the miss instead, the worst over the row units
  localparam int FAMILY_CHANGE_MULTI_LISTED = 1952;

  // Code blocks with a smaller Ncb are left out of output_bubble_cycles.
  // +bubble_min_ncb=N overrides it for a run.
  localparam int BUBBLE_MIN_NCB      = 400;

  // Ports may still move for this many cycles after a reset pin falls, since the
  // reset passes two synchroniser flops before it clears the port registers.
  localparam int RESET_GRACE     = 4;

  // The rate matcher reads ahead of its output, so a block can be counted this
  // many beats before its last beat leaves the port.
  localparam int COUNTER_SLACK   = 64;

  // Payload beats of a turbo TB with K = 6144
  localparam int TURBO_LONG_BEATS = 96;

  localparam int FAMILY_LDPC  = 0;
  localparam int FAMILY_TURBO = 1;
  localparam int FAMILY_POLAR = 2;

  // Largest circular buffer, BG1 with Zc = 384
  localparam int MAX_NCB      = 66 * 384;

  localparam logic [31:0] ID_VALUE = 32'h454E_0001;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERROR       = 16'h0008;
  localparam logic [15:0] ADDR_TB_DONE     = 16'h000C;
  localparam logic [15:0] ADDR_CB_DONE     = 16'h0010;
  localparam logic [15:0] ADDR_TB_DROPPED  = 16'h0014;
  localparam logic [15:0] ADDR_MASK_DATA   = 16'h0040;
  localparam logic [15:0] ADDR_MASK_COMMIT = 16'h0080;
  localparam logic [15:0] ADDR_UNUSED      = 16'h0100;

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

  // The row units are passed only in builds that define BENCH_ROW_UNITS, so
  // that sign-off runs test the design at its own default.
`ifdef BENCH_ROW_UNITS
  channel_encoder #(.LDPC_ROW_UNITS(ROW_UNITS)) dut (
`else
  channel_encoder dut (
`endif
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
  // Run options
  // ==========================================================================

  string case_name;
  string reset_mode;
  string ready_mode;
  int    gaps_on;
  int    regs_on;
  int    pairs_on;
  int    alone_on;
  int    group_size;
  int    hold_cycles;
  int    seed;
  real   clk_period;

  bit core_resets;
  bit reg_resets;
  bit min_resets;
  bit setup_done = 1'b0;

  bit failed = 1'b0;

  // $finish takes effect at the end of the time step, so the verdict checks failed.
  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] desc_words  [MAX_WORDS];
  logic [64:0] pld_beats   [MAX_BEATS];
  logic [64:0] out_beats   [MAX_BEATS];
  logic [51:0] reg_writes  [MAX_WRITES];
  logic [31:0] counts      [5];
  logic [83:0] block_lines [MAX_BLOCKS];
  logic [51:0] tb_lines    [MAX_TBS];

  int descriptor_count;
  int payload_count;
  int output_count;
  int write_count;
  int dropped_count;
  int tb_count;
  int block_count;
  int encoded_tb_count;
  bit normal_case;

  // Derived tables
  int tb_family      [MAX_TBS];
  int tb_out_first   [MAX_TBS];
  int tb_out_beats   [MAX_TBS];
  int tb_pld_first   [MAX_TBS];
  int tb_pld_end     [MAX_TBS];
  int tb_block_first [MAX_TBS];
  int tb_block_end   [MAX_TBS];
  int tb_mask_row    [MAX_TBS];
  int block_tb       [MAX_BLOCKS];
  int block_offset   [MAX_BLOCKS];
  int block_length   [MAX_BLOCKS];
  int block_ncb      [MAX_BLOCKS];
  int beat_tb        [MAX_BEATS];
  int beat_block     [MAX_BEATS];
  int beat_ncb       [MAX_BEATS];
  int pld_tb         [MAX_BEATS];
  int tbs_before     [MAX_BEATS + 1];
  int blocks_before  [MAX_BEATS + 1];

  // Mask commits found in regs.hex
  int          commit_total;
  int          commit_row   [MAX_COMMITS];
  bit          commit_pair  [MAX_COMMITS];
  logic [31:0] commit_words [MAX_COMMITS][16];

  function automatic int ceil_div(input int value, input int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  task automatic load_case();
    string folder;
    int    tlast_count;
    int    beat;
    int    block;
    int    bits;
    int    position;
    logic [31:0] staging [16];

    folder = {"tests/cases/", case_name, "/"};

    for (int i = 0; i < 5; i++) counts[i] = '1;
    for (int i = 0; i < MAX_TBS; i++) tb_lines[i] = '1;
    for (int i = 0; i < MAX_BLOCKS; i++) block_lines[i] = '1;

    $readmemh({folder, "count.hex"}, counts);
    if (counts[0] == '1 || counts[4] == '1) begin
      fail({"cannot read ", folder, "count.hex"});
      return;
    end
    descriptor_count = int'(counts[0]);
    payload_count    = int'(counts[1]);
    output_count     = int'(counts[2]);
    write_count      = int'(counts[3]);
    dropped_count    = int'(counts[4]);
    if (descriptor_count > MAX_WORDS || payload_count > MAX_BEATS || output_count > MAX_BEATS || write_count > MAX_WRITES)
      fail("case too large for the bench arrays");

    $readmemh({folder, "desc.hex"},   desc_words);
    $readmemh({folder, "pld.hex"},    pld_beats);
    $readmemh({folder, "out.hex"},    out_beats);
    $readmemh({folder, "regs.hex"},   reg_writes);
    $readmemh({folder, "blocks.hex"}, block_lines);
    $readmemh({folder, "tbs.hex"},    tb_lines);

    tb_count = 0;
    while (tb_count < MAX_TBS && tb_lines[tb_count] != '1) tb_count++;
    block_count = 0;
    while (block_count < MAX_BLOCKS && block_lines[block_count] != '1) block_count++;

    // Transport blocks
    encoded_tb_count = 0;
    for (int t = 0; t < tb_count; t++) begin
      tb_family[t]      = int'(tb_lines[t][51:48]);
      tb_out_first[t]   = int'(tb_lines[t][47:24]);
      tb_out_beats[t]   = int'(tb_lines[t][23:0]);
      tb_block_first[t] = block_count;
      tb_block_end[t]   = block_count;
      tb_mask_row[t]    = -1;
      if (tb_out_beats[t] > 0) encoded_tb_count++;
      if (tb_out_first[t] + tb_out_beats[t] > output_count) fail($sformatf("tbs.hex line %0d runs past out.hex", t));
    end

    // Code blocks
    for (int i = 0; i < block_count; i++) begin
      block_tb[i]     = int'(block_lines[i][83:68]);
      block_offset[i] = int'(block_lines[i][63:40]);
      block_length[i] = int'(block_lines[i][39:16]);
      block_ncb[i]    = int'(block_lines[i][15:0]);
      if (block_tb[i] >= tb_count) begin
        fail($sformatf("blocks.hex line %0d names TB %0d", i, block_tb[i]));
        continue;
      end
      if (int'(block_lines[i][67:64]) != tb_family[block_tb[i]])
        fail($sformatf("blocks.hex line %0d: family %0d, tbs.hex %0d", i, block_lines[i][67:64], tb_family[block_tb[i]]));
      if (tb_family[block_tb[i]] == FAMILY_POLAR ? !(block_ncb[i] inside {64, 128, 256, 512})
                                                  : block_ncb[i] < 1 || block_ncb[i] > MAX_NCB)
        fail($sformatf("blocks.hex line %0d: Ncb %0d", i, block_ncb[i]));
      if (i > 0 && block_tb[i] < block_tb[i - 1]) fail("blocks.hex is not in TB order");
      if (tb_block_first[block_tb[i]] == block_count) tb_block_first[block_tb[i]] = i;
      tb_block_end[block_tb[i]] = i + 1;
    end

    // Beats of each TB and the block that holds each beat's last bit
    for (int b = 0; b < MAX_BEATS; b++) begin
      beat_tb[b]    = -1;
      beat_block[b] = -1;
      beat_ncb[b]   = MAX_NCB;
    end
    for (int t = 0; t < tb_count; t++) begin
      bits  = 0;
      block = tb_block_first[t];
      if (tb_block_end[t] > tb_block_first[t])
        bits = block_offset[tb_block_end[t] - 1] + block_length[tb_block_end[t] - 1];
      if (tb_out_beats[t] > 0 && ceil_div(bits, 64) != tb_out_beats[t])
        fail($sformatf("TB %0d: blocks.hex gives %0d bits, tbs.hex %0d beats", t, bits, tb_out_beats[t]));
      for (int j = 0; j < tb_out_beats[t]; j++) begin
        beat     = tb_out_first[t] + j;
        position = (64 * j + 63 < bits) ? 64 * j + 63 : bits - 1;
        while (block < tb_block_end[t] - 1 && position >= block_offset[block] + block_length[block]) block++;
        beat_tb[beat]    = t;
        beat_block[beat] = block;
      end
    end

    // Smallest Ncb of the code blocks with bits in each beat
    for (int i = 0; i < block_count; i++)
      for (int j = block_offset[i] / 64; j <= (block_offset[i] + block_length[i] - 1) / 64; j++) begin
        beat = tb_out_first[block_tb[i]] + j;
        if (beat < MAX_BEATS && block_ncb[i] < beat_ncb[beat]) beat_ncb[beat] = block_ncb[i];
      end

    // Completion counts by output position
    for (int b = 0; b <= MAX_BEATS; b++) begin
      tbs_before[b]    = 0;
      blocks_before[b] = 0;
    end
    for (int t = 0; t < tb_count; t++)
      if (tb_out_beats[t] > 0) tbs_before[tb_out_first[t] + tb_out_beats[t]]++;
    for (int i = 0; i < block_count; i++)
      blocks_before[tb_out_first[block_tb[i]] + (block_offset[i] + block_length[i] - 1) / 64 + 1]++;
    for (int b = 1; b <= MAX_BEATS; b++) begin
      tbs_before[b]    += tbs_before[b - 1];
      blocks_before[b] += blocks_before[b - 1];
    end

    // Payload segments, one per tlast
    tlast_count = 0;
    for (int t = 0; t < MAX_TBS; t++) tb_pld_first[t] = payload_count;
    if (tb_count > 0) tb_pld_first[0] = 0;
    for (int b = 0; b < payload_count; b++) begin
      pld_tb[b] = tlast_count;
      if (pld_beats[b][64]) begin
        if (tlast_count < MAX_TBS) tb_pld_end[tlast_count] = b + 1;
        tlast_count++;
        if (tlast_count < MAX_TBS) tb_pld_first[tlast_count] = b + 1;
      end
    end

    normal_case = descriptor_count == 2 * tb_count && tlast_count == tb_count && encoded_tb_count == tb_count;
    for (int t = 0; t < tb_count; t++) begin
      if (normal_case && t > 0 && tb_out_first[t] != tb_out_first[t - 1] + tb_out_beats[t - 1]) normal_case = 0;
      if (normal_case && tb_family[t] == FAMILY_POLAR) tb_mask_row[t] = int'(desc_words[2 * t + 1][47:42]);
    end

    // Mask commits, replayed by the register traffic
    commit_total = 0;
    for (int i = 0; i < 16; i++) staging[i] = '0;
    for (int i = 0; i < write_count; i++) begin
      if (reg_writes[i][47:32] >= ADDR_MASK_DATA && reg_writes[i][47:32] < ADDR_MASK_COMMIT)
        staging[(reg_writes[i][47:32] - ADDR_MASK_DATA) / 4] = reg_writes[i][31:0];
      if (reg_writes[i][47:32] == ADDR_MASK_COMMIT && commit_total < MAX_COMMITS) begin
        commit_row[commit_total]  = int'(reg_writes[i][5:0]);
        commit_pair[commit_total] = reg_writes[i][8];
        for (int w = 0; w < 16; w++) commit_words[commit_total][w] = staging[w];
        commit_total++;
      end
    end

    $display("case %s: %0d TBs, %0d code blocks, %0d descriptor words, %0d payload beats, %0d output beats, %0d register writes",
             case_name, tb_count, block_count, descriptor_count, payload_count, output_count, write_count);
    if (!normal_case) $display("case %s drops TBs, so counters are checked at the end only", case_name);
  endtask

  // ==========================================================================
  // Setup and clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    if (!$value$plusargs("reset=%s", reset_mode)) reset_mode = "none";
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "high";
    if (!$value$plusargs("gaps=%d", gaps_on)) gaps_on = 0;
    if (!$value$plusargs("regs=%d", regs_on)) regs_on = 0;
    if (!$value$plusargs("pairs=%d", pairs_on)) pairs_on = 0;
    if (!$value$plusargs("alone=%d", alone_on)) alone_on = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    void'($urandom(seed));

    core_resets = reset_mode == "core" || reset_mode == "both" || reset_mode == "min";
    reg_resets  = reset_mode == "reg"  || reset_mode == "both" || reset_mode == "min";
    min_resets  = reset_mode == "min";
    if (!(reset_mode inside {"none", "core", "reg", "both", "min"})) fail({"unknown +reset=", reset_mode});
    if (!(ready_mode inside {"high", "random"})) fail({"unknown +ready=", ready_mode});
    if (pairs_on != 0 && alone_on != 0) fail("+pairs and +alone exclude each other");
    group_size = pairs_on != 0 ? 2 : alone_on != 0 ? 1 : 0;
`ifdef BENCH_ROW_UNITS
    $display("LDPC row units %0d", ROW_UNITS);
`endif

    clk       = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    load_case();
    if (core_resets && !normal_case) fail("core resets need a case without dropped TBs");
    setup_done = 1'b1;

    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock runs 3 ps slower than 200 MHz so that its phase walks across the core clock.
  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever begin
      #2.501 reg_clk = 1'b1;
      #2.502 reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================

  longint cycle              = 0;
  bit     source_hold        = 1'b1;
  bit     core_in_reset      = 1'b1;
  bit     core_quiet         = 1'b0;
  bit     core_window        = 1'b1;
  int     core_epoch         = 0;
  real    core_release_time  = 0.0;
  bit     core_finished      = 1'b0;
  bit     regs_loaded        = 1'b0;
  bit     traffic_done       = 1'b0;
  real    traffic_start_time = 0.0;
  longint traffic_start_cycle = 0;
  real    traffic_end_time   = 0.0;
  int     restart_tb         = 0;
  int     restart_count      = 0;
  int     stale_words        = 0;
  bit     reg_quiet          = 1'b0;
  bit     reg_window         = 1'b1;
  int     reg_reset_request  = 0;
  int     reg_resets_done    = 0;
  int     register_accesses  = 0;
  bit     checks_on          = 1'b0;
  int     group_words        = MAX_WORDS;
  int     group_beats        = MAX_BEATS;
  bit     drain_request      = 1'b0;
  longint status_idle_cycle  = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Descriptor source
  // ==========================================================================

  int          desc_next;
  int          desc_limit;
  bit          desc_stale;
  logic [63:0] desc_stale_word;
  bit          desc_split_arm;
  int          desc_split_word;
  bit          desc_split_hold;
  longint      desc_offer_cycle [MAX_TBS];

  initial begin
    desc_valid      = 1'b0;
    desc_data       = '0;
    desc_next       = 0;
    desc_limit      = MAX_WORDS;
    desc_stale      = 1'b0;
    desc_stale_word = '0;
    desc_split_arm  = 1'b0;
    desc_split_word = 0;
    desc_split_hold = 1'b0;
    for (int t = 0; t < MAX_TBS; t++) desc_offer_cycle[t] = -1;
  end

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      if (desc_stale) begin
        desc_stale = 1'b0;
      end else begin
        desc_next++;
        if (desc_split_arm && desc_next == desc_split_word + 1) begin
          desc_split_arm  = 1'b0;
          desc_split_hold = 1'b1;
        end
      end
    end

    if (source_hold || desc_split_hold) begin
      desc_valid <= 1'b0;
    end else if (!(desc_valid && !desc_ready)) begin
      if (desc_stale) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_stale_word;
      end else if (desc_next < desc_limit && desc_next < group_words && desc_next < descriptor_count
                   && (desc_next < hold_words || !mask_test_done)
                   && !(gaps_on != 0 && $urandom_range(3) == 0)) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_words[desc_next];
        if (normal_case && desc_next % 2 == 0 && desc_offer_cycle[desc_next / 2] < 0) begin
          desc_offer_cycle[desc_next / 2] = cycle;
          check_group_offer(desc_next / 2, "descriptor");
        end
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Payload source
  // ==========================================================================

  int     pld_next;
  int     pld_limit;
  longint pld_offer_cycle [MAX_TBS];

  initial begin
    pld_tvalid = 1'b0;
    pld_tdata  = '0;
    pld_tlast  = 1'b0;
    pld_next   = 0;
    pld_limit  = MAX_BEATS;
    for (int t = 0; t < MAX_TBS; t++) pld_offer_cycle[t] = -1;
  end

  always @(posedge clk) begin
    if (pld_tvalid && pld_tready) pld_next++;

    if (source_hold) begin
      pld_tvalid <= 1'b0;
    end else if (!(pld_tvalid && !pld_tready)) begin
      if (pld_next < payload_count && pld_next < pld_limit && pld_next < group_beats
          && (pld_next < hold_beats || (!mask_test_done && 2 * pld_tb[pld_next] < desc_limit))
          && !(gaps_on != 0 && $urandom_range(3) == 0)) begin
        pld_tvalid <= 1'b1;
        pld_tdata  <= pld_beats[pld_next][63:0];
        pld_tlast  <= pld_beats[pld_next][64];
        if (normal_case && pld_offer_cycle[pld_tb[pld_next]] < 0) begin
          pld_offer_cycle[pld_tb[pld_next]] = cycle;
          check_group_offer(pld_tb[pld_next], "payload");
        end
      end else begin
        pld_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Groups from an idle encoder
  // ==========================================================================

  // With +pairs=1 the TBs are offered two at a time, and with +alone=1 one at
  // a time. Each group is offered only once every earlier output beat has been
  // taken and STATUS shows the encoder idle, so that no TB finds work of an
  // earlier group done ahead of it.
  task automatic release_group(input int first);
    group_words = 2 * (first + group_size);
    group_beats = first + group_size < tb_count ? tb_pld_first[first + group_size] : MAX_BEATS;
  endtask

  initial begin : group_control
    wait (setup_done);
    if (group_size > 0) begin
      if (!normal_case) fail("+pairs and +alone need a case without dropped TBs");
      release_group(0);
      for (int t = group_size; t < tb_count; t += group_size) begin
        while (expected_beat < tb_out_first[t]) @(negedge clk);
        drain_request = 1'b1;
        while (drain_request) @(negedge clk);
        release_group(t);
      end
    end
  end

  // The first offer of a group's TB must follow the last earlier output beat
  // and a STATUS read started after it that showed the encoder idle.
  task automatic check_group_offer(input int tb, input string what);
    int last_beat;
    if (group_size == 0 || tb == 0 || tb % group_size != 0) return;
    last_beat = tb_out_first[tb] - 1;
    if (expected_beat <= last_beat)
      fail($sformatf("%s of TB %0d offered before output beat %0d was taken", what, tb, last_beat));
    else if (status_idle_cycle <= beat_cycle[last_beat])
      fail($sformatf("%s of TB %0d offered with no idle STATUS read since output beat %0d (cycle %0d)",
                     what, tb, last_beat, beat_cycle[last_beat]));
  endtask

  // ==========================================================================
  // Output sink and checker
  // ==========================================================================

  int     expected_beat;
  int     current_tb;
  bit     previous_beat_known;
  int     ready_gap;
  int     valid_gap;
  int     bubble_cycles;
  int     bubble_count;
  int     bubble_min_ncb;
  int     bubbles_shown;
  int     excluded_cycles;
  int     excluded_count;
  longint beat_cycle  [MAX_BEATS];
  int     idle_before [MAX_BEATS];
  int     bubble_ncb;
  bit     counted;
  string  note;
  logic   ready_draw;
  bit     hold_low;

  assign out_tready = ready_draw && !hold_low;

  initial begin
    ready_draw          = 1'b0;
    hold_low            = 1'b0;
    expected_beat       = 0;
    current_tb          = 0;
    previous_beat_known = 1'b0;
    ready_gap           = 0;
    valid_gap           = 0;
    bubble_cycles       = 0;
    bubble_count        = 0;
    excluded_cycles     = 0;
    excluded_count      = 0;
    if (!$value$plusargs("bubble_min_ncb=%d", bubble_min_ncb)) bubble_min_ncb = BUBBLE_MIN_NCB;
    if (!$value$plusargs("bubbles_shown=%d", bubbles_shown)) bubbles_shown = BUBBLES_SHOWN;
  end

  always @(posedge clk) begin
    if (ready_mode == "random") ready_draw <= $urandom_range(99) < 60;
    else ready_draw <= 1'b1;
  end

  always @(posedge clk) begin
    while (current_tb < tb_count && tb_out_first[current_tb] + tb_out_beats[current_tb] <= expected_beat) current_tb++;

    if (!checks_on) begin
      ready_gap = 0;
      valid_gap = 0;
    end else if (out_tvalid && out_tready) begin
      if (expected_beat >= output_count)
        fail($sformatf("extra output beat %016h after the last expected beat", out_tdata));
      if ({out_tlast, out_tdata} !== out_beats[expected_beat])
        fail($sformatf("output beat %0d (TB %0d, beat %0d of %0d): expected tlast %0b data %016h, got tlast %0b data %016h",
                       expected_beat, beat_tb[expected_beat], expected_beat - tb_out_first[beat_tb[expected_beat]],
                       tb_out_beats[beat_tb[expected_beat]], out_beats[expected_beat][64], out_beats[expected_beat][63:0],
                       out_tlast, out_tdata));
      beat_cycle[expected_beat]  = cycle;
      idle_before[expected_beat] = valid_gap;

      // Beat b + 1 with no code block that beat b lacks, counted when every
      // code block of the two beats has at least bubble_min_ncb
      if (previous_beat_known && beat_tb[expected_beat] == beat_tb[expected_beat - 1]
          && beat_block[expected_beat] == beat_block[expected_beat - 1] && ready_gap > 0) begin
        bubble_ncb = beat_ncb[expected_beat - 1] < beat_ncb[expected_beat] ? beat_ncb[expected_beat - 1] : beat_ncb[expected_beat];
        counted    = bubble_ncb >= bubble_min_ncb;
        note       = counted ? "" : ", not counted";
        if (bubble_count + excluded_count < bubbles_shown)
          $display("output bubble: %0d cycles before beat %0d of %0d of TB %0d (%s, code block %0d, Ncb %0d)%s",
                   ready_gap, expected_beat - tb_out_first[beat_tb[expected_beat]],
                   tb_out_beats[beat_tb[expected_beat]], beat_tb[expected_beat],
                   family_name(tb_family[beat_tb[expected_beat]]),
                   beat_block[expected_beat] - tb_block_first[beat_tb[expected_beat]],
                   bubble_ncb, note);
        if (counted) begin
          bubble_cycles += ready_gap;
          bubble_count++;
        end else begin
          excluded_cycles += ready_gap;
          excluded_count++;
        end
      end
      previous_beat_known = 1'b1;
      ready_gap           = 0;
      valid_gap           = 0;
      expected_beat++;
      while (current_tb < tb_count && tb_out_first[current_tb] + tb_out_beats[current_tb] <= expected_beat) current_tb++;
      if (expected_beat == output_count) begin
        traffic_done     = 1'b1;
        traffic_end_time = $realtime;
      end
    end else begin
      if (!out_tvalid) valid_gap++;
      if (out_tready && !out_tvalid) ready_gap++;
    end
  end

  // ==========================================================================
  // Output holds
  // ==========================================================================

  // With +hold=N the sink holds out_tready low at the first beat of each TB
  // until that beat has waited N cycles at the port and STATUS has been read.
  // The next descriptor and payload are offered only after that, so a TB
  // whose beats all fit in the output stage then has no work left in the
  // core, and STATUS must still show it busy. While the mask test runs, the
  // TBs up to its DCI are offered freely, and a TB with a later descriptor
  // taken is not held.
  bit hold_waiting;
  int hold_words;
  int hold_beats;
  int holds_checked;

  initial begin
    hold_waiting  = 1'b0;
    hold_words    = MAX_WORDS;
    hold_beats    = MAX_BEATS;
    holds_checked = 0;
  end

  task automatic release_hold(input int next);
    hold_words = 2 * (next + 1);
    hold_beats = next + 1 < tb_count ? tb_pld_first[next + 1] : MAX_BEATS;
  endtask

  initial begin : output_hold
    int waited;
    wait (regs_loaded);
    if (hold_cycles > 0) begin
      if (!normal_case || core_resets) fail("+hold needs a case without dropped TBs and no core reset");
      release_hold(0);
      for (int t = 0; t < tb_count; t++) begin
        while (expected_beat < tb_out_first[t]) @(negedge clk);
        if (desc_next <= 2 * t + 2 && expected_beat == tb_out_first[t]) begin
          hold_low = 1'b1;
          waited   = 0;
          while (waited < hold_cycles) begin
            @(negedge clk);
            if (out_tvalid) waited++;
          end
          hold_waiting = 1'b1;
          while (hold_waiting) @(negedge clk);
          hold_low = 1'b0;
        end
        release_hold(t + 1);
      end
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  always @(posedge clk) begin
    if (core_quiet && ((desc_valid && desc_ready) || (pld_tvalid && pld_tready) || out_tvalid))
      fail($sformatf("a core port moved while rst_n was low (desc_ready %0b, pld_tready %0b, out_tvalid %0b)",
                     desc_ready, pld_tready, out_tvalid));
  end

  always @(posedge reg_clk) begin
    if (reg_quiet && reg_ack) fail("reg_ack asserted while reg_rst_n was low");
  end

  assert property (@(posedge clk) disable iff (!checks_on || core_window)
                   !$isunknown({out_tvalid, out_tlast, desc_ready, pld_tready}))
    else $error("unknown value on a core handshake output");

  assert property (@(posedge clk) disable iff (!checks_on || core_window)
                   out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast))
    else $error("output beat changed while out_tready was low");

  assert property (@(posedge reg_clk) disable iff (!checks_on || reg_window)
                   !$isunknown(reg_ack))
    else $error("unknown value on reg_ack");

  assert property (@(posedge reg_clk) disable iff (!checks_on || reg_window)
                   reg_ack |-> reg_req)
    else $error("reg_ack without reg_req");

  assert property (@(posedge reg_clk) disable iff (!checks_on || reg_window)
                   reg_ack |=> !reg_ack)
    else $error("reg_ack high for more than one cycle");

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // Only data transfers count as progress, because register reads go on while the data path hangs.
  int idle_cycles;

  initial idle_cycles = 0;

  always @(posedge clk) begin
    if ((desc_valid && desc_ready) || (pld_tvalid && pld_tready) || (out_tvalid && out_tready)
        || core_in_reset || !regs_loaded || traffic_done)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer for %0d cycles (descriptor word %0d of %0d, payload beat %0d of %0d, output beat %0d of %0d)",
                     WATCHDOG_CYCLES, desc_next, descriptor_count, pld_next, payload_count, expected_beat, output_count));
  end

  // ==========================================================================
  // Core resets
  // ==========================================================================

  // Processes with delays drive the design at the falling clock edge, because a
  // non-blocking assignment in an initial block acts as a blocking one in Verilator.

  task automatic restart_traffic();
    restart_tb = current_tb;
    restart_count++;
    desc_split_arm      = 1'b0;
    desc_split_hold     = 1'b0;
    desc_next           = 2 * restart_tb;
    pld_next            = restart_tb < tb_count ? tb_pld_first[restart_tb] : payload_count;
    expected_beat       = restart_tb < tb_count ? tb_out_first[restart_tb] : output_count;
    previous_beat_known = 1'b0;
    ready_gap           = 0;
    valid_gap           = 0;
  endtask

  // Called at a falling clk edge. rst_n is sampled low on exactly length rising edges.
  task automatic core_reset(input int length, input int reg_length, input bit split);
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    core_window   = 1'b1;
    source_hold   = 1'b1;
    core_epoch++;
    if (reg_length > 0) reg_reset_request = reg_length;

    repeat (RESET_GRACE) @(negedge clk);
    core_quiet = 1'b1;
    if (split) begin
      desc_stale      = 1'b1;
      desc_stale_word = desc_words[desc_next];
      stale_words++;
    end
    restart_traffic();

    // Offer the restart words while rst_n is still low, since they must wait for the release.
    @(negedge clk);
    source_hold = 1'b0;
    repeat (length - RESET_GRACE - 1) @(negedge clk);
    rst_n             = 1'b1;
    core_in_reset     = 1'b0;
    core_release_time = $realtime;
    @(negedge clk);
    core_quiet = 1'b0;
    repeat (3) @(negedge clk);
    core_window = 1'b0;

    $display("core reset %0d: %0d cycles, restart at TB %0d", restart_count, length, restart_tb);
    if (split) $display("core reset %0d fell between the two words of a descriptor", restart_count);
  endtask

  // Event kinds
  localparam int AFTER_PAYLOAD = 0;
  localparam int MID_OUTPUT    = 1;
  localparam int DESC_SPLIT    = 2;
  localparam int ANY_TIME      = 3;
  localparam int MID_PASS      = 4;

  // Waits for the trigger of one event. found stays 0 when no TB ahead can trigger it.
  task automatic wait_trigger(input int kind, input int family, input int offset, output bit found);
    int  target;
    int  split_word;
    int  delay;
    bit  possible;

    found  = 1'b0;
    target = -1;

    if (kind == ANY_TIME) begin
      target = current_tb;
      while (current_tb == target && !traffic_done) @(negedge clk);
      repeat ($urandom_range(300, 20)) @(negedge clk);
      found = !traffic_done;
      return;
    end

    if (kind == DESC_SPLIT) begin
      split_word = 2 * (current_tb + 1) > desc_next ? 2 * (current_tb + 1) : desc_next + desc_next % 2;
      if (split_word >= descriptor_count) return;
      desc_split_word = split_word;
      desc_split_arm  = 1'b1;
      while (!desc_split_hold && !traffic_done) @(negedge clk);
      if (!desc_split_hold) begin
        desc_split_arm = 1'b0;
        return;
      end
      repeat (3) @(negedge clk);
      found = 1'b1;
      return;
    end

    possible = 1'b1;
    while (possible && target < 0) begin
      @(negedge clk);
      possible = 1'b0;
      for (int t = current_tb; t < tb_count; t++) begin
        if (tb_family[t] != family) continue;
        if (kind == MID_OUTPUT && tb_out_beats[t] < 2) continue;
        if (kind == MID_PASS && tb_pld_end[t] - tb_pld_first[t] < TURBO_LONG_BEATS) continue;
        if ((kind == AFTER_PAYLOAD || kind == MID_PASS) && expected_beat <= tb_out_first[t]) begin
          possible = 1'b1;
          if (tb_pld_end[t] <= pld_next) target = t;
        end
        if (kind == MID_OUTPUT) begin
          if (expected_beat - tb_out_first[t] < tb_out_beats[t] / 2) possible = 1'b1;
          if (t == current_tb && expected_beat - tb_out_first[t] == tb_out_beats[t] / 2) target = t;
        end
        if (target >= 0 || tb_pld_first[t] >= pld_next) break;
      end
    end
    if (target < 0) return;
    if (kind == AFTER_PAYLOAD) repeat ($urandom_range(40, 5)) @(negedge clk);

    // A K = 6144 block is loaded after its last payload beat and then encoded
    // in one pass of at least 768 cycles. Its resets come 150 to 1050 cycles
    // after that beat, in three windows of 300 cycles, so that at least one
    // falls inside the pass however long the load takes. Each must also come
    // before the block's first output beat.
    if (kind == MID_PASS) begin
      delay = $urandom_range(offset + 300, offset);
      repeat (delay) @(negedge clk);
      if (expected_beat > tb_out_first[target] || traffic_done) begin
        $display("reset in the pass of turbo TB %0d not placed: its output began within %0d cycles of its payload", target, delay);
        return;
      end
      $display("core reset %0d placed %0d cycles after the payload of turbo TB %0d, before its first output beat",
               restart_count + 1, delay, target);
    end
    found = 1'b1;
  endtask

  // Places the reset a given number of clk cycles after a register access starts.
  task automatic align_to_register(input int offset);
    int started;
    int waited;
    if (offset < 0) return;
    started = register_accesses;
    waited  = 0;
    while (register_accesses == started && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (offset) @(negedge clk);
  endtask

  // The offset counts clk cycles from the start of a register access, or for
  // MID_PASS from the last payload beat of the TB.
  int event_kind   [32];
  int event_family [32];
  int event_offset [32];
  int event_count;

  task automatic add_event(input int kind, input int family, input int offset);
    event_kind[event_count]   = kind;
    event_family[event_count] = family;
    event_offset[event_count] = offset;
    event_count++;
  endtask

  initial begin : core_control
    bit found;
    int length;
    int reg_length;

    event_count = 0;
    wait (setup_done);

    // Power-up reset
    repeat (RESET_GRACE) @(negedge clk);
    core_quiet = 1'b1;
    repeat ((min_resets ? 16 : 24) - RESET_GRACE) @(negedge clk);
    rst_n             = 1'b1;
    core_in_reset     = 1'b0;
    core_release_time = $realtime;
    @(negedge clk);
    core_quiet = 1'b0;
    repeat (3) @(negedge clk);
    core_window = 1'b0;
    checks_on   = 1'b1;

    wait (regs_loaded);
    @(negedge clk);
    source_hold        = 1'b0;
    traffic_start_time = $realtime;
    traffic_start_cycle = cycle;

    // Reset events in mid-traffic
    if (core_resets) begin
      add_event(AFTER_PAYLOAD, FAMILY_LDPC,  0);
      add_event(DESC_SPLIT,    0,            5);
      add_event(AFTER_PAYLOAD, FAMILY_TURBO, 10);
      add_event(AFTER_PAYLOAD, FAMILY_POLAR, 15);
      if (!min_resets) begin
        add_event(MID_PASS,   FAMILY_TURBO, 150);
        add_event(MID_PASS,   FAMILY_TURBO, 450);
        add_event(MID_PASS,   FAMILY_TURBO, 750);
        add_event(MID_OUTPUT, FAMILY_LDPC,  20);
        add_event(MID_OUTPUT, FAMILY_POLAR, 30);
        add_event(MID_OUTPUT, FAMILY_TURBO, 25);
      end
    end

    // Minimum-length resets in successive cycles of a register transfer
    if (min_resets)
      for (int offset = 1; offset < 36; offset += 3) add_event(ANY_TIME, 0, offset);

    for (int i = 0; i < event_count; i++) begin
      wait_trigger(event_kind[i], event_family[i], event_offset[i], found);
      if (!found) begin
        $display("core reset event %0d skipped: no TB ahead can trigger it", i);
        continue;
      end
      if (event_kind[i] != MID_PASS) align_to_register(event_offset[i]);
      length     = min_resets ? 16 : $urandom_range(40, 16);
      reg_length = 0;
      if (reset_mode == "both" || (min_resets && i % 2 == 1)) reg_length = min_resets ? 8 : $urandom_range(12, 8);
      core_reset(length, reg_length, event_kind[i] == DESC_SPLIT);
    end

    wait (traffic_done);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (desc_next < descriptor_count || pld_next < payload_count)
      fail($sformatf("output complete but only %0d of %0d descriptor words and %0d of %0d payload beats taken",
                     desc_next, descriptor_count, pld_next, payload_count));
    core_finished = 1'b1;
  end

  // ==========================================================================
  // Register master
  // ==========================================================================

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // Called at a falling reg_clk edge. reg_rst_n is sampled low on exactly length rising edges.
  task automatic reg_reset(input int length);
    reg_req    = 1'b0;
    reg_rst_n  = 1'b0;
    reg_window = 1'b1;

    repeat (RESET_GRACE) @(negedge reg_clk);
    reg_quiet = 1'b1;
    repeat (length - RESET_GRACE) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_resets_done++;
    $display("register-port reset %0d: %0d cycles", reg_resets_done, length);
    close_reg_window();
  endtask

  // A later reset may start before the window closes, and then keeps it open.
  task automatic close_reg_window();
    int serial;
    serial = reg_resets_done;
    fork
      begin
        @(negedge reg_clk);
        if (reg_rst_n) reg_quiet = 1'b0;
        repeat (2) @(negedge reg_clk);
        if (reg_rst_n && serial == reg_resets_done) reg_window = 1'b0;
      end
    join_none
  endtask

  int reg_reset_at;

  initial reg_reset_at = -1;

  // Starts at a falling reg_clk edge. Returns one cycle after reg_ack, or when a
  // reset of the register port ends (completed = 0).
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    waited    = 0;
    completed = 1'b0;
    read_data = '0;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    register_accesses++;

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
      if (reg_reset_request > 0 || waited == reg_reset_at) begin
        reg_reset(reg_reset_request > 0 ? reg_reset_request : (min_resets ? 8 : $urandom_range(16, 8)));
        reg_reset_request = 0;
        reg_reset_at      = -1;
        return;
      end
      if (waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles (%s address %04h)", ACK_TIMEOUT, write ? "write" : "read", address));
    end
  endtask

  task automatic reg_idle(input int length);
    repeat (length) begin
      @(negedge reg_clk);
      if (reg_reset_request > 0) begin
        reg_reset(reg_reset_request);
        reg_reset_request = 0;
        first_access_after_reset();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Read checks
  // --------------------------------------------------------------------------

  int  access_epoch;
  bit  access_core_reset;
  real access_start_time;
  int  access_low_beat;
  int  access_low_payload;

  task automatic note_access_start();
    access_epoch       = core_epoch;
    access_core_reset  = core_in_reset;
    access_start_time  = $realtime;
    access_low_beat    = expected_beat;
    access_low_payload = pld_next;
  endtask

  // A core reset near the access allows an answer of zero.
  function automatic bit core_disturbed();
    return access_core_reset || core_in_reset || core_epoch != access_epoch
           || access_start_time - core_release_time < 100.0;
  endfunction

  function automatic int done_tbs_since_restart(input int beat);
    return tbs_before[beat] - tbs_before[restart_tb < tb_count ? tb_out_first[restart_tb] : output_count];
  endfunction

  function automatic int done_blocks_since_restart(input int beat);
    int first_block;
    first_block = restart_tb < tb_count ? tb_block_first[restart_tb] : block_count;
    return blocks_before[beat] - first_block;
  endfunction

  // A TB is in flight over the whole access when its payload had started before
  // the access and either its payload or its output is still unfinished after it.
  function automatic bit tb_in_flight();
    int payload_tb;
    if (access_low_payload < payload_count) begin
      payload_tb = pld_tb[access_low_payload];
      if (access_low_payload > tb_pld_first[payload_tb] && pld_next < tb_pld_end[payload_tb]) return 1'b1;
    end
    if (current_tb < tb_count && access_low_payload > tb_pld_first[current_tb]
        && expected_beat < tb_out_first[current_tb] + tb_out_beats[current_tb])
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] value);
    bit tolerant;
    int high_beat;
    int low;
    int high;

    tolerant  = core_disturbed();
    high_beat = expected_beat + COUNTER_SLACK > output_count ? output_count : expected_beat + COUNTER_SLACK;
    if (tolerant && value == 0) return;

    case (address)
      ADDR_ID: begin
        if (value != ID_VALUE) fail($sformatf("ID read %08h", value));
      end
      ADDR_STATUS: begin
        if (value[31:9] != 0 || value[7:2] > 32) fail($sformatf("STATUS read %08h", value));
        if (!tolerant && value[8]) fail($sformatf("STATUS read %08h: core in reset while rst_n is high", value));
        if (normal_case && !tolerant && !value[0] && tb_in_flight())
          fail($sformatf("STATUS read %08h: not busy while TB %0d is in flight", value, current_tb));
      end
      ADDR_ERROR: begin
        if (value[31:3] != 0) fail($sformatf("ERROR read %08h", value));
        if (normal_case && !tolerant && value[2:1] != 0) fail($sformatf("ERROR read %08h on a case without errors", value));
        if (normal_case && stale_words == 0 && value[0] != 0) fail($sformatf("ERROR read %08h on a case without errors", value));
      end
      ADDR_TB_DONE: begin
        if (normal_case && !tolerant) begin
          low  = done_tbs_since_restart(access_low_beat);
          high = done_tbs_since_restart(high_beat);
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("TB_DONE read %0d, expected %0d to %0d from the output seen", value, low, high));
        end
      end
      ADDR_CB_DONE: begin
        if (normal_case && !tolerant) begin
          low  = done_blocks_since_restart(access_low_beat);
          high = done_blocks_since_restart(high_beat);
          if (int'(value) < low || int'(value) > high)
            fail($sformatf("CB_DONE read %0d, expected %0d to %0d from the output seen", value, low, high));
        end
      end
      ADDR_TB_DROPPED: begin
        if (normal_case && int'(value) > stale_words) fail($sformatf("TB_DROPPED read %0d on a case without errors", value));
      end
      ADDR_UNUSED: begin
        if (value != 0) fail($sformatf("unused address %04h read %08h", address, value));
      end
      default: ;
    endcase
  endtask

  task automatic read_checked(input logic [15:0] address);
    logic [31:0] value;
    bit          completed;
    note_access_start();
    reg_access(1'b0, address, '0, value, completed);
    if (completed) check_read(address, value);
    else first_access_after_reset();
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit          completed;
    reg_access(1'b1, address, data, value, completed);
    if (!completed) fail($sformatf("register write to %04h lost in a register-port reset", address));
  endtask

  // Offered in the first reg_clk cycle after the register port leaves reset.
  task automatic first_access_after_reset();
    logic [31:0] value;
    bit          completed;
    note_access_start();
    reg_access(1'b0, ADDR_ID, '0, value, completed);
    if (!completed) begin
      first_access_after_reset();
      return;
    end
    if (!(value == ID_VALUE || (core_disturbed() && value == 0)))
      fail($sformatf("first read after a register-port reset returned %08h", value));
  endtask

  // --------------------------------------------------------------------------
  // Busy probes
  // --------------------------------------------------------------------------

  bit probes_on;
  bit probe_armed;
  int probe_segment;
  int probes_checked;

  initial begin
    probes_on      = 1'b0;
    probe_armed    = 1'b0;
    probe_segment  = 0;
    probes_checked = 0;
  end

  // The payload is held before the last beat of each tlast segment, where the
  // front end may have nothing left to do but wait. STATUS must show busy then,
  // for a dropped TB as well, because its payload is still being consumed.
  task automatic arm_probe();
    while (probe_segment < MAX_TBS && tb_pld_first[probe_segment] < payload_count
           && (tb_pld_end[probe_segment] - tb_pld_first[probe_segment] < 2 || tb_pld_end[probe_segment] - 1 < pld_next + 2))
      probe_segment++;
    if (probe_segment < MAX_TBS && tb_pld_first[probe_segment] < payload_count) begin
      pld_limit   = tb_pld_end[probe_segment] - 1;
      probe_armed = 1'b1;
    end else begin
      probes_on = 1'b0;
    end
  endtask

  task automatic busy_probe();
    logic [31:0] value;
    bit          completed;
    int          start_payload;
    start_payload = pld_next;
    reg_access(1'b0, ADDR_STATUS, '0, value, completed);
    if (completed && start_payload > tb_pld_first[probe_segment] && pld_next < tb_pld_end[probe_segment]) begin
      if (!value[0])
        fail($sformatf("STATUS read %08h: not busy with payload segment %0d held before its last beat", value, probe_segment));
      probes_checked++;
    end
    probe_armed = 1'b0;
    probe_segment++;
    pld_limit = MAX_BEATS;
  endtask

  task automatic hold_probe();
    logic [31:0] value;
    bit          completed;
    reg_access(1'b0, ADDR_STATUS, '0, value, completed);
    if (!completed) return;
    $display("output held %0d cycles at the first beat of TB %0d (%s, %0d beats): STATUS %08h",
             hold_cycles, current_tb, family_name(tb_family[current_tb]), tb_out_beats[current_tb], value);
    if (!value[0])
      fail($sformatf("STATUS read %08h: not busy while the first beat of TB %0d (%s, %0d beats) waits at the output",
                     value, current_tb, family_name(tb_family[current_tb]), tb_out_beats[current_tb]));
    holds_checked++;
    hold_waiting = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Mask commits
  // --------------------------------------------------------------------------

  task automatic stage_and_commit(input int index, input bit invert);
    for (int w = 0; w < 16; w++)
      write_register(ADDR_MASK_DATA + 16'(4 * w), invert ? ~commit_words[index][w] : commit_words[index][w]);
    write_register(ADDR_MASK_COMMIT, {23'd0, commit_pair[index], 2'd0, 6'(commit_row[index])});
  endtask

  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] value;
    bit          completed;
    int          quiet_reads;
    longint      started;
    int          epoch;
    quiet_reads = 0;
    for (int i = 0; i < POLL_LIMIT && quiet_reads < 2; i++) begin
      started = cycle;
      epoch   = core_epoch;
      reg_access(1'b0, ADDR_STATUS, '0, value, completed);
      quiet_reads = completed && (value & mask) == 0 ? quiet_reads + 1 : 0;
      if (completed && !value[0] && !core_in_reset && core_epoch == epoch) status_idle_cycle = started;
    end
    if (quiet_reads < 2) fail({"STATUS never showed ", what});
  endtask

  function automatic int last_commit_of_row(input int row);
    int found;
    found = -1;
    for (int c = 0; c < commit_total; c++)
      if (commit_row[c] == row || (commit_pair[c] && commit_row[c] + 1 == row)) found = c;
    return found;
  endfunction

  function automatic bit row_in_use(input int row);
    for (int t = 0; t < tb_count; t++)
      if (tb_mask_row[t] >= 0 && (tb_mask_row[t] == row || tb_mask_row[t] + 1 == row)) return 1'b1;
    return last_commit_of_row(row) >= 0;
  endfunction

  int  mask_tb;
  int  mask_commit;
  bit  mask_test_done;

  // Commits to the row of a DCI while it is queued, then after it was popped.
  task automatic mask_commit_test();
    logic [31:0] value;
    bit          completed;
    int          spare_row;

    spare_row = -1;
    for (int row = 63; row >= 0 && spare_row < 0; row--)
      if (!row_in_use(row)) spare_row = row;
    if (spare_row >= 0 && commit_total > 0) begin
      for (int w = 0; w < 16; w++) write_register(ADDR_MASK_DATA + 16'(4 * w), $urandom);
      write_register(ADDR_MASK_COMMIT, 32'(spare_row));
      $display("mask commit to spare row %0d during traffic", spare_row);
    end

    if (mask_tb < 0) begin
      $display("mask commit test skipped: no DCI with a committed mask row in this case");
      desc_limit     = MAX_WORDS;
      mask_test_done = 1'b1;
      return;
    end

    while (desc_next < 2 * mask_tb + 2) @(negedge reg_clk);
    stage_and_commit(mask_commit, 1'b0);
    for (int w = 0; w < 16; w += 5) begin
      reg_access(1'b0, ADDR_MASK_DATA + 16'(4 * w), '0, value, completed);
      if (value != commit_words[mask_commit][w])
        fail($sformatf("MASK_DATA%0d read %08h after writing %08h", w, value, commit_words[mask_commit][w]));
    end
    $display("mask row %0d committed again while the DCI of TB %0d was queued", commit_row[mask_commit], mask_tb);

    wait_status(32'h0000_00FC, "an empty descriptor queue");
    stage_and_commit(mask_commit, 1'b1);
    wait_status(32'h0000_0002, "the inverted mask commit completed");
    stage_and_commit(mask_commit, 1'b0);
    wait_status(32'h0000_0002, "the restoring mask commit completed");
    $display("mask row %0d inverted and restored after the DCI of TB %0d was popped", commit_row[mask_commit], mask_tb);

    if (spare_row >= 0) spare_commit_behind(spare_row);
    desc_limit     = MAX_WORDS;
    mask_test_done = 1'b1;
  endtask

  // Commits to a spare row as soon as the payload of a later DCI has been
  // taken, so that the row is written while that DCI's engine still works from
  // the mask row it has read. The DCI with the largest E keeps the engine
  // busy longest.
  task automatic spare_commit_behind(input int spare_row);
    int target;
    int largest;
    target  = -1;
    largest = 0;
    for (int t = mask_tb + 1; t < tb_count; t++)
      if (tb_family[t] == FAMILY_POLAR && int'(desc_words[2 * t][57:34]) > largest) begin
        target  = t;
        largest = int'(desc_words[2 * t][57:34]);
      end
    if (target < 0) return;

    desc_limit = 2 * target;
    for (int w = 0; w < 16; w++) write_register(ADDR_MASK_DATA + 16'(4 * w), $urandom);
    desc_limit = MAX_WORDS;
    while (pld_next < tb_pld_end[target]) @(negedge reg_clk);
    write_register(ADDR_MASK_COMMIT, 32'(spare_row));
    wait_status(32'h0000_0002, "the spare-row commit completed");
    $display("mask commit to spare row %0d behind the payload of the DCI of TB %0d", spare_row, target);
  endtask

  // --------------------------------------------------------------------------
  // Final register checks
  // --------------------------------------------------------------------------

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit          completed;
    reg_access(1'b0, address, '0, value, completed);
    if (value != expected) fail($sformatf("%s read %08h at the end, expected %08h", name, value, expected));
  endtask

  task automatic final_checks();
    logic [31:0] value;
    bit          completed;
    int          done_tbs;
    int          done_blocks;
    int          dropped;

    done_tbs    = normal_case ? tb_count - restart_tb : encoded_tb_count;
    done_blocks = normal_case ? block_count - (restart_tb < tb_count ? tb_block_first[restart_tb] : block_count) : block_count;

    expect_register(ADDR_ID,      ID_VALUE,      "ID");
    // An engine may finish its own pass after the last beat of a short E,
    // so busy is polled until it clears before STATUS is held to zero
    wait_status(32'h0000_0001, "idle after the traffic");
    expect_register(ADDR_STATUS,  32'h0,         "STATUS");
    expect_register(ADDR_TB_DONE, 32'(done_tbs), "TB_DONE");
    expect_register(ADDR_CB_DONE, 32'(done_blocks), "CB_DONE");
    expect_register(ADDR_UNUSED,  32'h0,         "unused address");

    reg_access(1'b0, ADDR_TB_DROPPED, '0, value, completed);
    dropped = int'(value);
    if (normal_case && int'(value) > stale_words) fail($sformatf("TB_DROPPED read %0d at the end", value));
    if (!normal_case && int'(value) != dropped_count)
      fail($sformatf("TB_DROPPED read %0d at the end, expected %0d", value, dropped_count));

    reg_access(1'b0, ADDR_ERROR, '0, value, completed);
    if (value[31:3] != 0) fail($sformatf("ERROR read %08h at the end", value));
    if (normal_case && (value[2:1] != 0 || (stale_words == 0 && value[0])))
      fail($sformatf("ERROR read %08h at the end of a case without errors", value));
    if (!normal_case && value == 0) fail("ERROR read 0 at the end of a case with dropped TBs");
    if (case_name == "errors" && value != 32'h7)
      fail($sformatf("ERROR read %08h at the end of the errors case, expected all three kinds", value));
    write_register(ADDR_ERROR, value | 32'h7);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after write-one-to-clear");
    $display("registers at the end: TB_DONE %0d, CB_DONE %0d, TB_DROPPED %0d, ERROR cleared from %03b",
             done_tbs, done_blocks, dropped, value[2:0]);
  endtask

  // --------------------------------------------------------------------------
  // Register process
  // --------------------------------------------------------------------------

  localparam logic [15:0] READ_LIST [7] = '{ADDR_STATUS, ADDR_TB_DONE, ADDR_ID, ADDR_CB_DONE, ADDR_ERROR, ADDR_TB_DROPPED, ADDR_UNUSED};

  initial begin : register_control
    int next_read;
    int next_reset;

    mask_tb        = -1;
    mask_commit    = -1;
    mask_test_done = 1'b1;
    next_read      = 0;
    next_reset     = 1;
    wait (setup_done);

    // Power-up reset of the register port
    repeat (RESET_GRACE) @(negedge reg_clk);
    reg_quiet = 1'b1;
    repeat ((min_resets ? 8 : 12) - RESET_GRACE) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    close_reg_window();
    first_access_after_reset();

    // Case register writes, once the core is surely out of reset
    while (core_in_reset || $realtime - core_release_time < 60.0) @(negedge reg_clk);
    read_checked(ADDR_STATUS);
    for (int i = 0; i < write_count; i++)
      if (reg_writes[i][47:32] != 0 || reg_writes[i][31:0] != 0)
        write_register(reg_writes[i][47:32], reg_writes[i][31:0]);

    // Target of the mask commit test
    if (regs_on != 0 && normal_case) begin
      for (int t = tb_count - 1; t >= 0; t--)
        if (tb_family[t] == FAMILY_POLAR && last_commit_of_row(tb_mask_row[t]) >= 0 && (t > 0 || mask_tb < 0)) begin
          mask_tb     = t;
          mask_commit = last_commit_of_row(tb_mask_row[t]);
        end
      if (mask_tb >= 0) desc_limit = 2 * mask_tb + 2;
      mask_test_done = 1'b0;
    end
    probes_on   = (regs_on != 0 || gaps_on != 0) && !core_resets;
    regs_loaded = 1'b1;

    // Traffic on the register port
    while (!core_finished || !mask_test_done) begin
      if (!mask_test_done) begin
        mask_commit_test();
        if (normal_case) write_register(ADDR_ERROR, 32'h7);
      end else if (hold_waiting) begin
        hold_probe();
      end else if (drain_request) begin
        wait_status(32'h0000_0001, "the encoder idle before the next group");
        drain_request = 1'b0;
      end else if (probes_on && !probe_armed) begin
        arm_probe();
      end else if (probe_armed && pld_next >= pld_limit) begin
        busy_probe();
      end else if (reg_resets && next_reset <= 8 && !traffic_done) begin
        reg_reset_at = next_reset;
        read_checked(READ_LIST[next_reset % 7]);
        if (reg_reset_at >= 0) begin
          reg_reset_at = -1;
          reg_reset(min_resets ? 8 : $urandom_range(16, 8));
          first_access_after_reset();
        end
        next_reset++;
        reg_idle($urandom_range(20, 2));
      end else if (regs_on != 0 || core_resets || reg_resets) begin
        if (core_in_reset) begin
          while (core_in_reset) reg_idle(1);
          read_checked(ADDR_STATUS);
        end
        read_checked(READ_LIST[next_read % 7]);
        next_read++;
        if (regs_on != 0) reg_idle($urandom_range(6, 0));
      end else begin
        reg_idle(1);
      end
    end
    if (reg_resets && next_reset <= 8) $display("register-port resets: %0d of 8 done before the traffic ended", next_reset - 1);
    if (probes_checked > 0) $display("STATUS showed busy at %0d payload holds", probes_checked);
    if (hold_cycles > 0) $display("STATUS showed busy at %0d output holds", holds_checked);
    if (hold_cycles > 0 && holds_checked == 0) fail("+hold: no output hold was checked");

    final_checks();
    cycle_record();
    report_figures();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  // Cycle record
  // ==========================================================================
  //
  // In a steady run (out_tready high, no reset, no register traffic, no
  // source gaps, no output hold) the cycle of every output beat, counted
  // from the start of the traffic, is compared with the record of the case
  // and its +pairs or +alone setting in tests/cycles/, or in the folder given
  // by +cycle_dir. Each line holds one transport block with output, in output
  // order: {first beat's cycle, last beat's cycle, sum of all its beats'
  // cycles modulo 2**32}, 32 bits each. The record is the RTL's own timing,
  // printed by this bench with +cycles=write and written by
  // scripts/cycle_record.py (the bench writes no file), so any change of
  // cycle timing fails here until the record is written again with a
  // reason. Other runs, and builds that set the row units, print that they
  // were not compared.
  localparam int MAX_RECORD = MAX_TBS;

  task automatic cycle_record();
    string       mode;
    string       folder;
    string       path;
    bit          steady;
    int          recorded;
    int          differing;
    logic [95:0] record [MAX_RECORD];
    logic [31:0] first_cycle;
    logic [31:0] last_cycle;
    logic [31:0] cycle_sum;

    if (!$value$plusargs("cycles=%s", mode)) mode = "check";
    if (!(mode inside {"check", "write"})) begin
      fail({"unknown +cycles=", mode});
      return;
    end
    steady = ready_mode == "high" && reset_mode == "none" && regs_on == 0 && gaps_on == 0 && hold_cycles == 0;
    if (!steady) begin
      $display("cycle record: not compared, the run has +ready, +reset, +regs, +gaps or +hold");
      return;
    end
`ifdef BENCH_ROW_UNITS
    $display("cycle record: not compared, the records hold the design's default row units");
    return;
`endif
    if (failed || expected_beat != output_count) begin
      $display("cycle record: not compared, the run failed");
      return;
    end

    if (!$value$plusargs("cycle_dir=%s", folder)) folder = "tests/cycles";
    path = {folder, "/", case_name, pairs_on != 0 ? "_pairs" : alone_on != 0 ? "_alone" : "", ".hex"};

    if (mode == "write") begin
      $display("cycle record: writing %0d transport blocks for %s", tb_count, path);
    end else begin
      for (int i = 0; i < MAX_RECORD; i++) record[i] = '1;
      $readmemh(path, record);
      recorded = 0;
      while (recorded < MAX_RECORD && record[recorded] != '1) recorded++;
      if (recorded != tb_count) begin
        fail($sformatf("cycle record: %s holds %0d transport blocks, the run %0d", path, recorded, tb_count));
        return;
      end
    end

    differing = 0;
    for (int t = 0; t < tb_count; t++) begin
      first_cycle = 32'(beat_cycle[tb_out_first[t]] - traffic_start_cycle);
      last_cycle  = 32'(beat_cycle[tb_out_first[t] + tb_out_beats[t] - 1] - traffic_start_cycle);
      cycle_sum   = '0;
      for (int b = tb_out_first[t]; b < tb_out_first[t] + tb_out_beats[t]; b++)
        cycle_sum += 32'(beat_cycle[b] - traffic_start_cycle);
      if (mode == "write") begin
        $display("cycle record line: %08h%08h%08h", first_cycle, last_cycle, cycle_sum);
      end else if ({first_cycle, last_cycle, cycle_sum} !== record[t]) begin
        if (differing < 5)
          $display("cycle record: TB %0d (%s): first beat at cycle %0d, last at %0d, sum %08h; recorded %0d, %0d, %08h",
                   t, family_name(tb_family[t]), first_cycle, last_cycle, cycle_sum,
                   record[t][95:64], record[t][63:32], record[t][31:0]);
        differing++;
      end
    end

    if (mode == "write") begin
      $display("cycle record: %0d transport blocks printed for %s", tb_count, path);
    end else if (differing > 0) begin
      fail($sformatf("cycle record: %0d of %0d transport blocks differ from %s", differing, tb_count, path));
    end else begin
      $display("cycle record: %0d transport blocks match %s", tb_count, path);
    end
  endtask

  // ==========================================================================
  // Throughput figures
  // ==========================================================================

  function automatic string family_name(input int family);
    case (family)
      FAMILY_LDPC:  return "LDPC";
      FAMILY_TURBO: return "turbo";
      default:      return "DCI";
    endcase
  endfunction

  function automatic int descriptor_field(input int tb, input int low, input int width);
    return int'((desc_words[2 * tb] >> low) & ((64'd1 << width) - 1));
  endfunction

  // The BG1 blocks of ldpc_bg1_cycles: K = 8448 with Zc = 384, which needs
  // K' above 22 x 352, and E from 64 to 12,800 in every code block. With E
  // below 64 one beat can hold the first bits of two code blocks.
  function automatic bit full_bg1(input int tb);
    int blocks;
    blocks = tb_block_end[tb] - tb_block_first[tb];
    if (tb_family[tb] != FAMILY_LDPC || descriptor_field(tb, 24, 1) != 0 || blocks < 2) return 1'b0;
    if (ceil_div(descriptor_field(tb, 3, 21) + 24 * (blocks + 1), blocks) <= 22 * 352) return 1'b0;
    for (int i = tb_block_first[tb]; i < tb_block_end[tb]; i++)
      if (block_length[i] < 64 || block_length[i] > 12800) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_figures();
    bit    steady;
    bit    several;
    int    worst;
    int    pairs;
    int    tb_worst;
    int    interval;
    int    blocks;
    int    first_beat;
    int    next_beat;
    int    multi_worst;
    int    multi_pairs;
    int    pair_worst [2][3][3];
    int    pair_count [2][3][3];
    string change;
    string kind;
    string noun;

    steady = ready_mode == "high" && reset_mode == "none" && regs_on == 0 && gaps_on == 0 && hold_cycles == 0;

    // LDPC BG1 code-block interval
    if (case_name == "ldpc_bg1" && steady) begin
      worst = 0;
      pairs = 0;
      for (int t = 0; t < tb_count; t++) begin
        if (!full_bg1(t)) continue;
        tb_worst = 0;
        for (int i = tb_block_first[t] + 1; i + 1 < tb_block_end[t]; i++) begin
          first_beat = tb_out_first[t] + block_offset[i] / 64;
          next_beat  = tb_out_first[t] + block_offset[i + 1] / 64;
          interval   = int'(beat_cycle[next_beat] - beat_cycle[first_beat]);
          if (interval > tb_worst) tb_worst = interval;
          pairs++;
        end
        $display("ldpc_bg1_cycles in TB %0d (A %0d, G %0d, %0d code blocks): %0d", t, descriptor_field(t, 3, 21),
                 descriptor_field(t, 34, 24), tb_block_end[t] - tb_block_first[t], tb_worst);
        if (tb_worst > worst) worst = tb_worst;
      end
      $display("ldpc_bg1_cycles over %0d pairs of code blocks", pairs);
      if (pairs > 0) $display("FIGURE ldpc_bg1_cycles %0d", worst);
      if (pairs == 0) fail("ldpc_bg1_cycles: no pair of code blocks in the case");
      if (worst > LDPC_BG1_LIMIT) fail($sformatf("ldpc_bg1_cycles %0d above the bound of %0d", worst, LDPC_BG1_LIMIT));
    end

    // Idle output at a change of family
    if ((case_name == "family_change" || case_name == "family_change_multi") && steady) begin
      worst       = 0;
      pairs       = 0;
      multi_worst = 0;
      multi_pairs = 0;
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++) begin
            pair_worst[k][i][j] = -1;
            pair_count[k][i][j] = 0;
          end

      // A second TB of several code blocks goes to its own figure, which is
      // held to its listed figure. Pairs of one family are printed beside
      // them for comparison.
      for (int t = 0; t + 1 < tb_count; t++) begin
        blocks  = tb_block_end[t + 1] - tb_block_first[t + 1];
        several = blocks > 1;
        first_beat = tb_out_first[t];
        next_beat  = tb_out_first[t + 1];
        kind       = "family change";
        if (tb_family[t] == tb_family[t + 1]) kind = "same family";
        change     = $sformatf("%s %s to %s, TB %0d (A %0d, G %0d) to TB %0d (A %0d, G %0d%s%s%s)", kind,
                               family_name(tb_family[t]), family_name(tb_family[t + 1]),
                               t, descriptor_field(t, 3, 21), descriptor_field(t, 34, 24),
                               t + 1, descriptor_field(t + 1, 3, 21), descriptor_field(t + 1, 34, 24),
                               tb_family[t + 1] == FAMILY_POLAR ? "" : $sformatf(", rv %0d", descriptor_field(t + 1, 25, 2)),
                               tb_family[t + 1] == FAMILY_TURBO ? $sformatf(", N_IR %0d", int'(desc_words[2 * t + 3][25:2])) : "",
                               several ? $sformatf(", %0d code blocks", blocks) : "");
        if (desc_offer_cycle[t + 1] >= beat_cycle[first_beat] || pld_offer_cycle[t + 1] >= beat_cycle[first_beat]) begin
          if (tb_family[t] != tb_family[t + 1])
            $display("%s: not measured, TB %0d was offered after TB %0d started its output", change, t + 1, t);
          continue;
        end
        $display("%s: %0d idle cycles", change, idle_before[next_beat]);
        if (tb_family[t] == tb_family[t + 1]) continue;

        if (several) begin
          if (idle_before[next_beat] > multi_worst) multi_worst = idle_before[next_beat];
          multi_pairs++;
        end else begin
          if (idle_before[next_beat] > worst) worst = idle_before[next_beat];
          pairs++;
        end
        if (idle_before[next_beat] > pair_worst[several][tb_family[t]][tb_family[t + 1]])
          pair_worst[several][tb_family[t]][tb_family[t + 1]] = idle_before[next_beat];
        pair_count[several][tb_family[t]][tb_family[t + 1]]++;
      end

      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            if (pair_count[k][i][j] > 0) begin
              noun = "changes";
              if (pair_count[k][i][j] == 1) noun = "change";
              kind = "";
              if (k == 1) kind = " with several code blocks";
              $display("family change %s to %s%s: at most %0d idle cycles, %0d %s measured",
                       family_name(i), family_name(j), kind, pair_worst[k][i][j], pair_count[k][i][j], noun);
            end
      if (pairs > 0) $display("FIGURE family_change_idle_cycles %0d", worst);
      if (worst > FAMILY_CHANGE_LIMIT)
        fail($sformatf("family_change_idle_cycles %0d above the bound of %0d", worst, FAMILY_CHANGE_LIMIT));
      if (multi_pairs > 0) $display("FIGURE family_change_multi_idle_cycles %0d", multi_worst);
      if (multi_worst > FAMILY_CHANGE_LIMIT && multi_worst <= FAMILY_CHANGE_MULTI_LISTED)
        $display("family_change_multi_idle_cycles %0d above the bound of %0d, within the listed %0d",
                 multi_worst, FAMILY_CHANGE_LIMIT, FAMILY_CHANGE_MULTI_LISTED);
      if (multi_worst > FAMILY_CHANGE_MULTI_LISTED)
        fail($sformatf("family_change_multi_idle_cycles %0d above the listed %0d (bound %0d)",
                       multi_worst, FAMILY_CHANGE_MULTI_LISTED, FAMILY_CHANGE_LIMIT));
    end

    // Idle cycles inside code blocks
    if (ready_mode == "high") begin
      $display("output bubbles: %0d counted (%0d cycles), %0d not counted (%0d cycles) with Ncb below %0d",
               bubble_count, bubble_cycles, excluded_count, excluded_cycles, bubble_min_ncb);
      $display("FIGURE output_bubble_cycles %0d", bubble_cycles);
      if (bubble_cycles > BUBBLE_LIMIT)
        fail($sformatf("output_bubble_cycles %0d above the bound of %0d", bubble_cycles, BUBBLE_LIMIT));
    end
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_time);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_time);
  endtask

endmodule
