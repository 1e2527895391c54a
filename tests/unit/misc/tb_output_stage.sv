// ============================================================================
// tb_output_stage.sv -- output skid buffer under random back-pressure
// ============================================================================

module tb_output_stage;

  logic        clk = 1'b0;
  logic        rst;
  logic        rm_valid;
  logic        rm_ready;
  logic [63:0] rm_data;
  logic        rm_last;
  logic        out_tvalid;
  logic        out_tready;
  logic [63:0] out_tdata;
  logic        out_tlast;

  always #1 clk = ~clk;

  output_stage dut (
    .clk        (clk),
    .rst        (rst),
    .rm_valid   (rm_valid),
    .rm_ready   (rm_ready),
    .rm_data    (rm_data),
    .rm_last    (rm_last),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tlast  (out_tlast)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [64:0] sent     [$];
  int          errors;
  int          received;
  int          phase;
  int          busy_cycles;
  logic        held_valid;
  logic [64:0] held_beat;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [64:0] next_beat(input int index);
    return {index % 7 == 0, 32'($urandom), 32'(index)};
  endfunction

  int next_index;

  // Source: new beat after each accepted one, random gaps
  always @(posedge clk) begin
    if (rst) begin
      rm_valid <= 1'b0;
    end else begin
      if (rm_valid && rm_ready) begin
        sent.push_back({rm_last, rm_data});
        rm_valid <= 1'b0;
      end
      if (!rm_valid || rm_ready) begin
        if (phase == 1 || $urandom % 4 != 0) begin
          logic [64:0] beat;
          beat        = next_beat(next_index);
          next_index <= next_index + 1;
          rm_valid   <= 1'b1;
          {rm_last, rm_data} <= beat;
        end
      end
    end
  end

  // Sink: random ready, order and stability checks
  always @(posedge clk) begin
    out_tready <= (phase == 1) || ($urandom % 3 != 0);
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!out_tvalid || {out_tlast, out_tdata} !== held_beat))
        fail("output changed while stalled");
      held_valid <= out_tvalid && !out_tready;
      held_beat  <= {out_tlast, out_tdata};
      if (out_tvalid && out_tready) begin
        if (sent.size() == 0) begin
          fail("beat out of nowhere");
        end else begin
          logic [64:0] beat;
          beat = sent.pop_front();
          if (beat !== {out_tlast, out_tdata})
            fail($sformatf("beat %h, expected %h", {out_tlast, out_tdata}, beat));
        end
        received <= received + 1;
      end
    end
  end

  // Four-state check of the control outputs once reset has acted
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= rst | reset_seen;
    if (reset_seen && !rst && (^{rm_ready, out_tvalid, out_tlast}) === 1'bx)
      fail("unknown control output");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors     = 0;
    received   = 0;
    next_index = 0;
    phase      = 0;
    reset_seen = 1'b0;
    rst        = 1'b1;
    rm_valid   = 1'b0;
    repeat (3) @(negedge clk);
    if (rm_ready || out_tvalid)
      fail("ready or valid in reset");
    rst = 1'b0;

    // Random traffic
    repeat (4000) @(negedge clk);

    // Reset in mid-traffic drops the beats in flight
    rst = 1'b1;
    @(negedge clk);
    if (rm_ready || out_tvalid)
      fail("ready or valid in reset");
    @(negedge clk);
    sent.delete();
    rst = 1'b0;
    repeat (2000) @(negedge clk);

    // Full rate with no back-pressure
    phase = 1;
    repeat (20) @(negedge clk);
    busy_cycles = 0;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (out_tvalid && out_tready)
        busy_cycles++;
    end
    if (busy_cycles != 200)
      fail($sformatf("%0d beats in 200 cycles at full rate", busy_cycles));

    if (errors == 0 && received > 3000)
      $display("TEST PASS tb_output_stage (%0d beats)", received);
    else
      $display("TEST FAIL tb_output_stage (%0d errors, %0d beats)", errors, received);
    $finish;
  end

endmodule
