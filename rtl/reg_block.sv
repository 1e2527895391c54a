// ============================================================================
// reg_block.sv -- register port, status, counters and mask staging
// ============================================================================

module reg_block (
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_busy,
  input  logic         mask_commit_pending,
  input  logic [5:0]   dq_level,
  input  logic         dq_error_malformed,
  input  logic         fe_tb_dropped,
  input  logic [2:0]   fe_error,
  input  logic         tb_done,
  input  logic         cb_done,
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [5:0]   commit_index,
  output logic         commit_pair,
  output logic [511:0] commit_data
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h454E_0001;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_ERROR       = 16'h0008;
  localparam logic [15:0] ADDR_TB_DONE     = 16'h000C;
  localparam logic [15:0] ADDR_CB_DONE     = 16'h0010;
  localparam logic [15:0] ADDR_TB_DROPPED  = 16'h0014;
  localparam logic [15:0] ADDR_MASK_DATA   = 16'h0040;
  localparam logic [15:0] ADDR_MASK_COMMIT = 16'h0080;

  // Word indices carried to the core domain
  localparam logic [5:0] WORD_STATUS      = 6'd1;
  localparam logic [5:0] WORD_ERROR       = 6'd2;
  localparam logic [5:0] WORD_TB_DONE     = 6'd3;
  localparam logic [5:0] WORD_CB_DONE     = 6'd4;
  localparam logic [5:0] WORD_TB_DROPPED  = 6'd5;
  localparam logic [5:0] WORD_MASK_COMMIT = 6'd32;

  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;

  // ==========================================================================
  // Crossing between the domains
  // ==========================================================================

  // Held by the port while cross_req is high
  logic        cross_req;
  logic [5:0]  cross_word;
  logic        cross_we;
  logic [31:0] cross_wdata;

  // Held by the core while core_ack is high
  logic        core_ack;
  logic [31:0] cross_rdata;

  // ==========================================================================
  // Register-port side (reg_clk)
  // ==========================================================================

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSS,
    PORT_ACK,
    PORT_SKIP
  } port_state_t;

  port_state_t port_state;
  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        core_in_reset;
  logic        core_ack_sync;
  logic        core_access;
  logic        status_access;
  logic [31:0] local_rdata;
  logic [31:0] reset_rdata;

  // Port registers
  always_ff @(posedge reg_clk) begin
    req_q   <= reg_req;
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  synchronizer #(.WIDTH(2)) u_port_sync (
    .clk (reg_clk),
    .d   ({rst, core_ack}),
    .q   ({core_in_reset, core_ack_sync})
  );

  // Address decode
  always_comb begin
    status_access = (addr_q == ADDR_STATUS);
    core_access   = status_access
                  | (addr_q == ADDR_ERROR)
                  | (addr_q == ADDR_TB_DONE)
                  | (addr_q == ADDR_CB_DONE)
                  | (addr_q == ADDR_TB_DROPPED)
                  | (addr_q == ADDR_MASK_COMMIT)
                  | ((addr_q[15:6] == ADDR_MASK_DATA[15:6]) & (addr_q[1:0] == 2'b00));
    local_rdata   = (addr_q == ADDR_ID && !we_q) ? ID_VALUE : 32'd0;
    reset_rdata   = (status_access && !we_q) ? STATUS_IN_RESET : 32'd0;
  end

  // Access sequence. The master may hold reg_req into the cycle after
  // reg_ack, so req_q is ignored for two cycles after each acknowledge.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_state <= PORT_IDLE;
      cross_req  <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (req_q && !core_access) begin
            reg_ack    <= 1'b1;
            port_state <= PORT_ACK;
          end else if (req_q && core_in_reset) begin
            reg_ack    <= 1'b1;
            port_state <= PORT_ACK;
          end else if (req_q && !core_ack_sync) begin
            cross_req  <= 1'b1;
            port_state <= PORT_CROSS;
          end
        end
        PORT_CROSS: begin
          if (core_ack_sync || core_in_reset) begin
            cross_req  <= 1'b0;
            reg_ack    <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          port_state <= PORT_SKIP;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Read data and the held request. The held fields are neither reset nor
  // loaded in reset, because the core may still be sampling them then.
  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && req_q && !core_access)
      reg_rdata <= local_rdata;
    else if (port_state == PORT_IDLE && req_q && core_in_reset)
      reg_rdata <= reset_rdata;
    else if (port_state == PORT_CROSS && core_ack_sync)
      reg_rdata <= cross_rdata;
    else if (port_state == PORT_CROSS && core_in_reset)
      reg_rdata <= reset_rdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst && port_state == PORT_IDLE && req_q && core_access && !core_in_reset && !core_ack_sync) begin
      cross_word  <= addr_q[7:2];
      cross_we    <= we_q;
      cross_wdata <= wdata_q;
    end
  end

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================

  logic         request_sync;
  logic         armed;
  logic         perform;
  logic         mask_word;
  logic         staging_word;
  logic [31:0]  core_rdata;
  logic [2:0]   error_bits;
  logic [2:0]   error_set;
  logic [31:0]  tb_done_count;
  logic [31:0]  cb_done_count;
  logic [31:0]  tb_dropped_count;
  logic [511:0] staging;

  synchronizer #(.WIDTH(1)) u_core_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (request_sync)
  );

  // A request still high when the core leaves reset belongs to an access
  // that the port has aborted. The core acts only after it has seen the
  // request low, so that access is never performed late.
  assign staging_word = (cross_word[5:4] == 2'b01);
  assign mask_word    = staging_word | (cross_word == WORD_MASK_COMMIT);
  assign perform      = request_sync & armed & ~core_ack & ~(cross_we & mask_word & commit_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
      armed    <= 1'b0;
    end else if (perform) begin
      core_ack <= 1'b1;
      armed    <= 1'b0;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
      armed    <= 1'b1;
    end
  end

  // Read value, sampled when the request is performed
  always_comb begin
    case (cross_word)
      WORD_STATUS:     core_rdata = {23'd0, 1'b0, dq_level, commit_valid | mask_commit_pending, core_busy};
      WORD_ERROR:      core_rdata = {29'd0, error_bits};
      WORD_TB_DONE:    core_rdata = tb_done_count;
      WORD_CB_DONE:    core_rdata = cb_done_count;
      WORD_TB_DROPPED: core_rdata = tb_dropped_count;
      default:         core_rdata = staging_word ? staging[32 * cross_word[3:0] +: 32] : 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform && !cross_we)
      cross_rdata <= core_rdata;
    else if (perform)
      cross_rdata <= 32'd0;
  end

  // Staging register
  // Word writes are decoded per word, because Verilator mis-simulates the
  // variable-offset part select that Yosys writes for the indexed form.
  // Each word has its own clock gate in place of a load enable.
  for (genvar word = 0; word < 16; word++) begin : g_staging
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (perform & cross_we & staging_word & (cross_word[3:0] == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= cross_wdata;
    end

    assign staging[32 * word +: 32] = value;
  end

  assign commit_data = staging;

  // Commit request to the polar engine
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
    end else if (perform && cross_we && cross_word == WORD_MASK_COMMIT) begin
      commit_valid <= 1'b1;
    end else if (commit_ready) begin
      commit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform && cross_we && cross_word == WORD_MASK_COMMIT) begin
      commit_index <= cross_wdata[5:0];
      commit_pair  <= cross_wdata[8];
    end
  end

  // Sticky errors, a new error wins over a clear in the same cycle
  assign error_set = {fe_tb_dropped & fe_error[2],
                      fe_tb_dropped & fe_error[1],
                      (fe_tb_dropped & fe_error[0]) | dq_error_malformed};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else if (perform && cross_we && cross_word == WORD_ERROR) begin
      error_bits <= (error_bits & ~cross_wdata[2:0]) | error_set;
    end else begin
      error_bits <= error_bits | error_set;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      tb_done_count    <= '0;
      cb_done_count    <= '0;
      tb_dropped_count <= '0;
    end else begin
      tb_done_count    <= tb_done_count + {31'd0, tb_done};
      cb_done_count    <= cb_done_count + {31'd0, cb_done};
      tb_dropped_count <= tb_dropped_count + {31'd0, fe_tb_dropped} + {31'd0, dq_error_malformed};
    end
  end

endmodule
