// ============================================================================
// cb_buffer.sv -- code-block buffer, three banks and their port arbiter
// ============================================================================

module cb_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fe_wr_valid,
  output logic         fe_wr_ready,
  input  logic [7:0]   fe_wr_row,
  input  logic [383:0] fe_wr_data,

  input  logic         turbo_req_valid,
  output logic         turbo_req_ready,
  input  logic         turbo_req_yield,
  input  logic         turbo_req_write,
  input  logic [7:0]   turbo_req_row,
  input  logic [2:0]   turbo_req_bank,
  input  logic [383:0] turbo_req_data,

  input  logic         ldpc_req_valid,
  output logic         ldpc_req_ready,
  input  logic         ldpc_req_write,
  input  logic [7:0]   ldpc_req_row,
  input  logic [383:0] ldpc_req_data,

  input  logic         polar_req_valid,
  output logic         polar_req_ready,
  input  logic         polar_req_write,
  input  logic [7:0]   polar_req_row,
  input  logic [383:0] polar_req_data,

  output logic         turbo_rd_valid,
  output logic         ldpc_rd_valid,
  output logic         polar_rd_valid,
  output logic [383:0] rd_data
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // A turbo request marked yield waits while the LDPC engine reads its
  // columns, so a turbo block behind an LDPC block does not stretch the
  // LDPC schedule. The LDPC claim is taken from the last two cycles of
  // its requests, which keeps the refusal on flops and bridges the short
  // gaps between column reads. The second-parity writes of the turbo pass
  // are never marked and keep the first place.
  logic ldpc_seen_1;
  logic ldpc_seen_2;
  logic ldpc_claim;
  logic turbo_hold;
  logic turbo_first;
  logic grant_turbo;
  logic grant_ldpc;
  logic grant_polar;
  logic grant_fe;

  always_ff @(posedge clk) begin
    if (rst) begin
      ldpc_seen_1 <= 1'b0;
      ldpc_seen_2 <= 1'b0;
    end else begin
      ldpc_seen_1 <= ldpc_req_valid;
      ldpc_seen_2 <= ldpc_seen_1;
    end
  end

  assign ldpc_claim  = ldpc_seen_1 | ldpc_seen_2;
  assign turbo_hold  = turbo_req_valid & turbo_req_yield & ldpc_claim;
  assign turbo_first = turbo_req_valid & ~turbo_hold;

  assign turbo_req_ready = ~turbo_hold;
  assign ldpc_req_ready  = ~turbo_first;
  assign polar_req_ready = ~turbo_first & ~ldpc_req_valid;
  assign fe_wr_ready     = ~turbo_first & ~ldpc_req_valid & ~polar_req_valid;

  assign grant_turbo = turbo_first;
  assign grant_ldpc  = ldpc_req_valid & ldpc_req_ready;
  assign grant_polar = polar_req_valid & polar_req_ready;
  assign grant_fe    = fe_wr_valid & fe_wr_ready;

  // Request mux. A turbo write may cover only some banks, the others are
  // left without an access.
  logic         bank_enable;
  logic [2:0]   bank_select;
  logic         bank_write;
  logic [7:0]   bank_row;
  logic [383:0] bank_data;

  always_comb begin
    bank_enable = grant_turbo | grant_ldpc | grant_polar | grant_fe;
    bank_select = 3'b111;
    bank_write  = 1'b1;
    bank_row    = fe_wr_row;
    bank_data   = fe_wr_data;
    if (grant_turbo) begin
      bank_write  = turbo_req_write;
      bank_row    = turbo_req_row;
      bank_data   = turbo_req_data;
      bank_select = turbo_req_write ? turbo_req_bank : 3'b111;
    end else if (grant_ldpc) begin
      bank_write = ldpc_req_write;
      bank_row   = ldpc_req_row;
      bank_data  = ldpc_req_data;
    end else if (grant_polar) begin
      bank_write = polar_req_write;
      bank_row   = polar_req_row;
      bank_data  = polar_req_data;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  sram_cb_bank u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable & bank_select[0]),
    .we      (bank_write),
    .addr    (bank_row),
    .wdata   (bank_data[127:0]),
    .rdata   (rd_data[127:0])
  );

  sram_cb_bank u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable & bank_select[1]),
    .we      (bank_write),
    .addr    (bank_row),
    .wdata   (bank_data[255:128]),
    .rdata   (rd_data[255:128])
  );

  sram_cb_bank u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_enable & bank_select[2]),
    .we      (bank_write),
    .addr    (bank_row),
    .wdata   (bank_data[383:256]),
    .rdata   (rd_data[383:256])
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [2:0] read_issue;
  logic [2:0] read_macro;
  logic [2:0] read_return;

  assign read_issue = {grant_polar & ~polar_req_write,
                       grant_ldpc  & ~ldpc_req_write,
                       grant_turbo & ~turbo_req_write};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_macro  <= '0;
      read_return <= '0;
    end else begin
      read_macro  <= read_issue;
      read_return <= read_macro;
    end
  end

  assign turbo_rd_valid = read_return[0];
  assign ldpc_rd_valid  = read_return[1];
  assign polar_rd_valid = read_return[2];

endmodule
