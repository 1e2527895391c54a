// ============================================================================
// tb_output_stage.sv -- output stage under random stalls on both sides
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
  logic        busy;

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
    .out_tlast  (out_tlast),
    .busy       (busy)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Offer and ready rates in percent, and a ready that toggles every cycle
  int   source_rate;
  int   sink_rate;
  logic sink_toggle;
  int   next_index;

  // A beat carries its index in the low word, so a lost, repeated or
  // reordered beat shows as a wrong index
  function automatic logic [64:0] make_beat(input int index);
    return {index % 7 == 0, 32'($urandom), 32'(index)};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      rm_valid <= 1'b0;
    end else if (!rm_valid || rm_ready) begin
      if ($urandom % 100 < source_rate) begin
        rm_valid           <= 1'b1;
        {rm_last, rm_data} <= make_beat(next_index);
        next_index         <= next_index + 1;
      end else begin
        rm_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sink_toggle)
      out_tready <= !out_tready;
    else
      out_tready <= $urandom % 100 < sink_rate;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [64:0] sent [$];
  int          errors;
  int          received;
  int          occupancy;
  int          previous_occupancy;
  int          full_cycles;
  int          refill_cycles;
  logic        reset_applied;
  logic        reset_seen;
  logic        held_valid;
  logic [64:0] held_beat;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // Scoreboard
  always @(posedge clk) begin
    if (rst) begin
      sent.delete();
    end else begin
      if (rm_valid && rm_ready)
        sent.push_back({rm_last, rm_data});
      if (out_tvalid && out_tready) begin
        if (sent.size() == 0) begin
          fail("beat out of nowhere");
        end else begin
          logic [64:0] beat;
          beat = sent.pop_front();
          if (out_tdata[31:0] < beat[31:0])
            fail($sformatf("beat %0d repeated, expected %0d", out_tdata[31:0], beat[31:0]));
          else if (out_tdata[31:0] > beat[31:0])
            fail($sformatf("beat %0d lost or reordered, got %0d", beat[31:0], out_tdata[31:0]));
          else if (beat !== {out_tlast, out_tdata})
            fail($sformatf("beat %0d corrupted", beat[31:0]));
        end
        received <= received + 1;
      end
    end
  end

  // Occupancy, bubbles and ready
  always @(posedge clk) begin
    reset_applied <= rst;
    if (rst) begin
      occupancy <= 0;
    end else begin
      if (reset_applied) begin
        assert (!rm_ready && !out_tvalid)
          else fail("ready or valid in the first cycle after reset");
      end else begin
        assert (out_tvalid == (occupancy != 0))
          else fail($sformatf("out_tvalid %0d with %0d beats inside", out_tvalid, occupancy));
        assert (rm_ready == (occupancy < 2))
          else fail($sformatf("rm_ready %0d with %0d beats inside", rm_ready, occupancy));

        // Busy while a beat is inside, and at most one cycle longer
        assert (busy || occupancy == 0)
          else fail($sformatf("busy low with %0d beats inside", occupancy));
        assert (!busy || occupancy != 0 || previous_occupancy != 0)
          else fail("busy high two cycles after the last beat left");
      end
      previous_occupancy <= occupancy;
      if (occupancy == 2)
        full_cycles <= full_cycles + 1;
      if (out_tvalid && out_tready && rm_valid && rm_ready)
        refill_cycles <= refill_cycles + 1;
      occupancy <= occupancy + int'(rm_valid && rm_ready) - int'(out_tvalid && out_tready);
    end
  end

  // AXI4-Stream rules at the port
  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      assert (!held_valid || (out_tvalid && {out_tlast, out_tdata} === held_beat))
        else fail("output dropped or changed while stalled");
      held_valid <= out_tvalid && !out_tready;
      held_beat  <= {out_tlast, out_tdata};
    end
  end

  // No port accepts a transfer while in reset
  always @(posedge clk) begin
    if (rst && reset_applied) begin
      assert (!rm_ready && !out_tvalid)
        else fail("ready or valid in reset");
    end
  end

  // Four-state check once reset has acted
  always @(posedge clk) begin
    reset_seen <= rst | reset_seen;
    if (reset_seen && !rst) begin
      assert ((^{rm_ready, out_tvalid, out_tlast, busy}) !== 1'bx)
        else fail("unknown control output");
      assert (!out_tvalid || (^out_tdata) !== 1'bx)
        else fail("unknown data on a valid beat");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic traffic(input int source, input int sink, input int cycles);
    source_rate = source;
    sink_rate   = sink;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  int busy_cycles;

  initial begin
    errors        = 0;
    received      = 0;
    next_index    = 0;
    full_cycles   = 0;
    refill_cycles = 0;
    reset_seen    = 1'b0;
    reset_applied = 1'b0;
    sink_toggle   = 1'b0;
    source_rate   = 0;
    sink_rate     = 0;
    apply_reset(3);

    // Random stalls on both sides
    traffic(75, 67, 4000);

    // Both registers full, then drained by a slow sink
    traffic(100, 20, 1000);

    // Ready toggling every cycle against a full source
    sink_toggle = 1'b1;
    traffic(100, 0, 500);
    sink_toggle = 1'b0;

    // Sparse source against a ready sink
    traffic(20, 100, 500);

    // Reset in mid-traffic with both registers full drops the beats inside
    traffic(100, 10, 50);
    apply_reset(2);
    traffic(75, 50, 2000);

    // Full rate with no back-pressure
    source_rate = 100;
    sink_rate   = 100;
    repeat (20) @(negedge clk);
    busy_cycles = 0;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      if (out_tvalid && out_tready)
        busy_cycles++;
    end
    if (busy_cycles != 200)
      fail($sformatf("%0d beats in 200 cycles at full rate", busy_cycles));

    // Drain
    traffic(0, 100, 10);
    if (sent.size() != 0)
      fail($sformatf("%0d beats left inside after the drain", sent.size()));

    if (full_cycles < 500 || refill_cycles < 500)
      fail($sformatf("stalls too weak: %0d full cycles, %0d refills", full_cycles, refill_cycles));

    if (errors == 0 && received > 3000)
      $display("TEST PASS tb_output_stage (%0d beats)", received);
    else
      $display("TEST FAIL tb_output_stage (%0d errors, %0d beats)", errors, received);
    $finish;
  end

endmodule
