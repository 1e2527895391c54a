// ============================================================================
// tb_polar.sv -- polar engine against the model's DCI encoder
// ============================================================================

module tb_polar;

  import enc_pkg::*;

  localparam int MAX_LINES    = 1024;
  localparam int MAX_EXPECTED = 1 << 16;
  localparam int MAX_JOBS     = 256;

  localparam int OP_COMMIT  = 1;
  localparam int OP_POP     = 2;
  localparam int OP_HOLD    = 3;
  localparam int OP_RELEASE = 4;
  localparam int OP_DELAY   = 5;
  localparam int OP_CHECK   = 6;
  localparam int OP_DRAIN   = 7;
  localparam int OP_RESET   = 8;

  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         job_valid;
  logic         job_ready;
  enc_job_t     job;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [7:0]   req_row;
  logic [383:0] req_data;
  logic         rd_valid;
  logic [383:0] rd_data;
  logic         fill_grant;
  logic [1:0]   fill_family;
  logic         col_valid;
  logic         col_ready;
  logic [383:0] col_data;
  logic [8:0]   col_bits;
  logic         col_last;
  logic         slot_free;
  logic [2:0]   slot_index;
  logic         fe_polar_popped;
  logic         mask_commit_pending;
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_index;
  logic         commit_pair;
  logic [511:0] commit_data;
  logic         busy;

  polar_engine dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_write           (req_write),
    .req_row             (req_row),
    .req_data            (req_data),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .fill_grant          (fill_grant),
    .fill_family         (fill_family),
    .col_valid           (col_valid),
    .col_ready           (col_ready),
    .col_data            (col_data),
    .col_bits            (col_bits),
    .col_last            (col_last),
    .slot_free           (slot_free),
    .slot_index          (slot_index),
    .fe_polar_popped     (fe_polar_popped),
    .mask_commit_pending (mask_commit_pending),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_index        (commit_index),
    .commit_pair         (commit_pair),
    .commit_data         (commit_data),
    .busy                (busy)
  );

  // ==========================================================================
  // Program
  // ==========================================================================

  logic [767:0] program_lines [MAX_LINES];
  logic [63:0]  expected      [MAX_EXPECTED];
  logic [31:0]  counts        [3];
  string        folder;
  int           errors;

  // Queued jobs, in pop order
  logic [767:0] queue [MAX_JOBS];
  int           popped;
  int           dispatched;
  int           finished;
  int           freed;
  int           dropped;
  logic         hold;

  task automatic fail(input string text);
    errors++;
    if (errors < 10)
      $display("ERROR %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Job hand-over
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_valid && job_ready) begin
      job_valid  <= 1'b0;
      dispatched <= dispatched + 1;
    end else if (!job_valid && !hold && dispatched < popped && $urandom % 3 == 0) begin
      logic [767:0] line;
      line = queue[dispatched];
      job           <= '0;
      job.family    <= FAMILY_POLAR;
      job.slot      <= 3'(dispatched % 8);
      job.a         <= line[11:4];
      job.k         <= 14'(line[11:4]) + 14'd24;
      job.rnti      <= line[27:12];
      job.mask      <= line[33:28];
      job.log2n     <= line[37:34];
      job.e         <= line[53:38];
      job.ncb       <= 15'(1 << line[37:34]);
      job.k0        <= 15'(line[69:54]);
      job_valid     <= 1'b1;
    end
  end

  // ==========================================================================
  // Code-block buffer model
  // ==========================================================================

  logic [1:0] read_pipe;
  logic [7:0] read_row [2];

  always @(posedge clk) begin
    req_ready <= ($urandom % 4) != 0;
    read_pipe <= {read_pipe[0], req_valid & req_ready};
    read_row[0] <= req_row;
    read_row[1] <= read_row[0];
    rd_valid <= read_pipe[1];
    rd_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (read_pipe[1]) begin
      rd_data        <= '0;
      rd_data[139:0] <= queue[dispatched - 1][255:116];
      if (read_row[1] != {3'((dispatched - 1) % 8), 5'd0})
        fail($sformatf("payload read from row %0d", read_row[1]));
    end
    if (req_valid && req_write)
      fail("write request from the polar engine");
  end

  always @(posedge clk) begin
    if (slot_free && !rst) begin
      if (int'(slot_index) != freed % 8)
        fail($sformatf("slot_free for slot %0d, expected %0d", slot_index, freed % 8));
      freed <= freed + 1;
    end
  end

  // ==========================================================================
  // Rate-matcher fill model
  // ==========================================================================

  logic [511:0] y_bits;
  int           y_count;
  int           chunks;
  logic         granted;

  always @(posedge clk) begin
    col_ready <= ($urandom % 3) != 0;
    if (rst) begin
      granted    <= 1'b0;
      fill_grant <= 1'b0;
      y_count     = 0;
      chunks      = 0;
    end else if (!granted) begin
      logic       grant;
      logic [1:0] family;
      grant        = ($urandom % 4) == 0;
      family       = 2'($urandom % 3);
      fill_grant  <= grant;
      fill_family <= family;
      granted     <= grant && family == FAMILY_POLAR && dispatched > finished;
    end
    if (col_valid && !granted && !rst)
      fail("column sent without a polar grant");
    if (col_valid && col_ready && !rst) begin
      logic [767:0] line;
      int           size;
      line = queue[finished];
      size = 1 << line[37:34];
      if (int'(col_bits) != size / 32)
        fail($sformatf("col_bits %0d for N %0d", col_bits, size));
      if ((col_data >> col_bits) != '0)
        fail("col_data bits above col_bits are not zero");
      for (int i = 0; i < int'(col_bits); i++)
        y_bits[y_count + i] = col_data[i];
      y_count = y_count + int'(col_bits);
      chunks  = chunks + 1;
      if (col_last != (chunks == 32))
        fail($sformatf("col_last %b on chunk %0d", col_last, chunks));
      if (col_last) begin
        check_job(finished, y_bits, size);
        finished   <= finished + 1;
        y_count     = 0;
        chunks      = 0;
        granted    <= 1'b0;
        fill_grant <= 1'b0;
      end
    end
  end

  task automatic check_job(input int index, input logic [511:0] y, input int size);
    logic [767:0] line;
    int           e;
    int           start;
    int           offset;
    int           wrong;
    line   = queue[index];
    e      = int'(line[53:38]);
    start  = int'(line[69:54]);
    offset = int'(line[91:70]);
    wrong  = 0;
    for (int i = 0; i < e; i++) begin
      logic bit_value;
      bit_value = y[(start + i) % size];
      if (bit_value !== expected[offset + i / 64][i % 64])
        wrong++;
    end
    if (wrong != 0)
      fail($sformatf("job %0d (A %0d, N %0d, E %0d, mask %0d): %0d of %0d bits wrong",
                     index, line[11:4], size, e, line[33:28], wrong, e));
  endtask

  // ==========================================================================
  // Sequencer: commits and pops as the front end and register block would
  // ==========================================================================

  initial begin
    errors          = 0;
    popped          = 0;
    dispatched      = 0;
    finished        = 0;
    freed           = 0;
    dropped         = 0;
    hold            = 1'b0;
    granted         = 1'b0;
    y_count         = 0;
    chunks          = 0;
    commit_valid    = 1'b0;
    commit_index    = '0;
    commit_pair     = 1'b0;
    commit_data     = '0;
    fe_polar_popped = 1'b0;
    fill_grant      = 1'b0;
    fill_family     = '0;
    read_pipe       = '0;
    rst             = 1'b1;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/polarreg/misc/polar_vectors";
    $readmemh({folder, "/program.hex"}, program_lines);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, counts);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < int'(counts[0]); n++) begin
      logic [767:0] line;
      line = program_lines[n];
      case (int'(line[3:0]))
        OP_COMMIT: begin
          while (commit_valid)
            @(negedge clk);
          commit_index = line[9:4];
          commit_pair  = line[10];
          commit_data  = line[767:256];
          commit_valid = 1'b1;
        end
        OP_POP: begin
          @(negedge clk);
          while (mask_commit_pending || commit_valid)
            @(negedge clk);
          queue[popped]   = line;
          fe_polar_popped = 1'b1;
          @(negedge clk);
          fe_polar_popped = 1'b0;
          popped          = popped + 1;
        end
        OP_HOLD:    hold = 1'b1;
        OP_RELEASE: hold = 1'b0;
        OP_DELAY:   repeat (int'(line[19:4])) @(negedge clk);
        OP_CHECK: begin
          if (mask_commit_pending !== line[4])
            fail($sformatf("mask_commit_pending %b, expected %b", mask_commit_pending, line[4]));
        end
        OP_DRAIN: begin
          while (finished < popped)
            @(negedge clk);
        end
        OP_RESET: begin
          repeat (int'(line[19:4])) @(negedge clk);
          rst = 1'b1;
          repeat (RESET_CYCLES) @(negedge clk);
          if (busy || col_valid || req_valid || mask_commit_pending)
            fail("engine still active in reset");
          dropped    = dropped + popped - finished;
          dispatched = popped;
          finished   = popped;
          freed      = popped;
          rst        = 1'b0;
        end
        default: fail("unknown operation");
      endcase
    end

    if (finished != int'(counts[2]) || freed != int'(counts[2]))
      fail($sformatf("%0d jobs finished, %0d slots freed, %0d expected", finished, freed, counts[2]));
    if (errors == 0)
      $display("TEST PASS tb_polar (%0d jobs, %0d dropped by resets)", finished - dropped, dropped);
    else
      $display("TEST FAIL tb_polar (%0d errors)", errors);
    $finish;
  end

  // Commit handshake, as the register block holds it
  always @(posedge clk) begin
    if (commit_valid && commit_ready)
      commit_valid <= 1'b0;
  end

  // Four-state check of the control outputs once reset has acted. The XOR
  // reduction stands in for $isunknown, which Icarus 13 answers wrongly.
  always @(posedge clk) begin
    if (!rst && (^{job_ready, req_valid, col_valid, col_last, slot_free,
                   mask_commit_pending, commit_ready, busy}) === 1'bx)
      fail("unknown control output");
  end

  // Watchdog
  initial begin
    #2000000;
    $display("TEST FAIL tb_polar (watchdog, %0d of %0d jobs)", finished, popped);
    $finish;
  end

endmodule
