// ============================================================================
// enc_pkg.sv -- shared types and constants of the channel encoder
// ============================================================================

package enc_pkg;

  // ==========================================================================
  // Code families
  // ==========================================================================

  localparam logic [1:0] FAMILY_LDPC  = 2'd0;
  localparam logic [1:0] FAMILY_TURBO = 2'd1;
  localparam logic [1:0] FAMILY_POLAR = 2'd2;

  // ==========================================================================
  // Buffer geometry
  // ==========================================================================

  localparam int CB_ROW_BITS   = 384;
  localparam int CB_ROWS       = 256;
  localparam int CB_SLOTS      = 8;
  localparam int CB_SLOT_ROWS  = 32;
  localparam int CBUF_WORD_BITS = 128;
  localparam int CBUF_WORDS    = 256;

  // ==========================================================================
  // Code-block job
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  family;
    logic [2:0]  slot;
    logic        first_cb;
    logic        last_cb;
    logic        bg;
    logic [2:0]  ils;
    logic [8:0]  zc;
    logic [4:0]  kb;
    logic [13:0] k;
    logic [13:0] kprime;
    logic [5:0]  filler;
    logic [7:0]  a;
    logic [15:0] e;
    logic [14:0] ncb;
    logic [14:0] k0;
    logic [3:0]  qm;
    logic [15:0] rnti;
    logic [5:0]  mask;
    logic [3:0]  log2n;
  } enc_job_t;

endpackage
