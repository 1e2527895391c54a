// ============================================================================
// tb_cells.sv -- test of reset_sync, synchronizer and clock_gate
// ============================================================================

module tb_cells;

  logic       clk = 1'b0;
  logic       reset_n_in;
  logic       reset_out;
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  int         gated_edges;
  int         errors;

  always #1 clk = ~clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .reset_out  (reset_out)
  );

  synchronizer #(.WIDTH(4)) u_synchronizer (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // ==========================================================================
  // Two-cycle delay of the synchronizers
  // ==========================================================================

  logic       history_reset [3];
  logic [3:0] history_sync  [3];

  initial begin
    errors      = 0;
    gated_edges = 0;
    reset_n_in  = 1'b0;
    sync_d      = '0;
    enable      = 1'b0;
    test_enable = 1'b0;

    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      if (n >= 3) begin
        if (reset_out !== ~history_reset[1]) begin
          errors++;
          $display("ERROR reset_sync cycle %0d: out %b", n, reset_out);
        end
        if (sync_q !== history_sync[1]) begin
          errors++;
          $display("ERROR synchronizer cycle %0d: q %h", n, sync_q);
        end
      end
      history_reset[2] = history_reset[1];
      history_reset[1] = history_reset[0];
      history_sync[2]  = history_sync[1];
      history_sync[1]  = history_sync[0];
      reset_n_in       = ($urandom % 3) != 0;
      sync_d           = 4'($urandom);
      history_reset[0] = reset_n_in;
      history_sync[0]  = sync_d;
    end

    // ==========================================================================
    // Clock gate with enable glitches in both clock phases
    // ==========================================================================

    for (int n = 0; n < 200; n++) begin
      logic expect_edge;
      @(negedge clk);
      enable      = ($urandom % 2) != 0;
      test_enable = ($urandom % 5) == 0;
      expect_edge = enable | test_enable;
      gated_edges = 0;
      #0.5 enable = ~enable;
      #0.4 enable = ~enable;
      #0.3 enable = ~enable;
      #0.3 enable = ~enable;
      @(negedge clk);
      if (gated_edges != int'(expect_edge)) begin
        errors++;
        $display("ERROR clock_gate: %0d edges, enable %b test %b", gated_edges, enable, test_enable);
      end
    end

    if (errors == 0)
      $display("TEST PASS tb_cells");
    else
      $display("TEST FAIL tb_cells (%0d errors)", errors);
    $finish;
  end

endmodule
