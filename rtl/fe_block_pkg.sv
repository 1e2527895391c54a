// ============================================================================
// fe_block_pkg.sv -- transport-block parameter record of the front end
// ============================================================================

package fe_block_pkg;

  localparam logic [2:0] ERROR_NONE        = 3'b000;
  localparam logic [2:0] ERROR_MALFORMED   = 3'b001;
  localparam logic [2:0] ERROR_UNSUPPORTED = 3'b010;
  localparam logic [2:0] ERROR_LENGTH      = 3'b100;

  // ==========================================================================
  // Transport-block parameters
  // ==========================================================================

  // Turbo blocks r < blocks_minus have size K-, the rest K+. LDPC and polar
  // use the plus fields only. data_plus and data_minus are the payload
  // shares of the blocks, less the fillers in block 0, and data_last the
  // real payload bits of the last LDPC block, which is zero-padded to
  // data_plus. Rows are Zc bits wide for LDPC and 384 otherwise. A
  // descriptor with A = 0 owns no payload beat.
  typedef struct packed {
    logic [1:0]  family;
    logic [2:0]  error;
    logic        no_payload;
    logic [15:0] last_beat;
    logic [5:0]  tail_bits;
    logic        tb_crc;
    logic        tb_crc16;
    logic [8:0]  blocks;
    logic [8:0]  blocks_minus;
    logic        cb_crc;
    logic [4:0]  rows_plus;
    logic [4:0]  rows_minus;
    logic [13:0] data_plus;
    logic [13:0] data_minus;
    logic [13:0] data_last;
    logic [8:0]  e_split;
    logic        bg;
    logic [2:0]  ils;
    logic [8:0]  zc;
    logic [4:0]  kb;
    logic [13:0] k_plus;
    logic [13:0] k_minus;
    logic [13:0] kprime;
    logic [5:0]  filler;
    logic [7:0]  a;
    logic [15:0] e_low;
    logic [15:0] e_high;
    logic [14:0] ncb_plus;
    logic [14:0] ncb_minus;
    logic [14:0] k0_plus;
    logic [14:0] k0_minus;
    logic [3:0]  qm;
    logic [15:0] rnti;
    logic [5:0]  mask;
    logic [3:0]  log2n;
  } fe_tb_t;

endpackage
