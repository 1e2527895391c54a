// ============================================================================
// channel_encoder.sv -- downlink channel encoder top level
// ============================================================================

module channel_encoder
  import enc_pkg::*;
#(
  parameter int LDPC_ROW_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        pld_tvalid,
  output logic        pld_tready,
  input  logic [63:0] pld_tdata,
  input  logic        pld_tlast,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic reg_rst;

  reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset_out  (reg_rst)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  logic        dq_valid;
  logic        dq_ready;
  logic [63:0] dq_word0;
  logic [63:0] dq_word1;
  logic        dq_error_malformed;
  logic [5:0]  dq_level;

  desc_queue u_desc_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_ready         (desc_ready),
    .dq_valid           (dq_valid),
    .dq_ready           (dq_ready),
    .dq_word0           (dq_word0),
    .dq_word1           (dq_word1),
    .dq_error_malformed (dq_error_malformed),
    .dq_level           (dq_level)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic         mask_commit_pending;
  logic         fe_polar_popped;
  logic         fe_wr_valid;
  logic         fe_wr_ready;
  logic [7:0]   fe_wr_row;
  logic [383:0] fe_wr_data;
  logic         fe_job_valid;
  logic         fe_job_ready;
  enc_job_t     fe_job;
  logic         ldpc_slot_free;
  logic [2:0]   ldpc_slot_index;
  logic         turbo_slot_free;
  logic [2:0]   turbo_slot_index;
  logic         polar_slot_free;
  logic [2:0]   polar_slot_index;
  logic         fe_tb_dropped;
  logic [2:0]   fe_error;
  logic         fe_busy;

  front_end u_front_end (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pld_tvalid          (pld_tvalid),
    .pld_tdata           (pld_tdata),
    .pld_tlast           (pld_tlast),
    .pld_tready          (pld_tready),
    .dq_valid            (dq_valid),
    .dq_ready            (dq_ready),
    .dq_word0            (dq_word0),
    .dq_word1            (dq_word1),
    .mask_commit_pending (mask_commit_pending),
    .fe_polar_popped     (fe_polar_popped),
    .fe_wr_valid         (fe_wr_valid),
    .fe_wr_ready         (fe_wr_ready),
    .fe_wr_row           (fe_wr_row),
    .fe_wr_data          (fe_wr_data),
    .job_valid           (fe_job_valid),
    .job_ready           (fe_job_ready),
    .job                 (fe_job),
    .ldpc_slot_free      (ldpc_slot_free),
    .ldpc_slot_index     (ldpc_slot_index),
    .turbo_slot_free     (turbo_slot_free),
    .turbo_slot_index    (turbo_slot_index),
    .polar_slot_free     (polar_slot_free),
    .polar_slot_index    (polar_slot_index),
    .fe_tb_dropped       (fe_tb_dropped),
    .fe_error            (fe_error),
    .fe_busy             (fe_busy)
  );

  // ==========================================================================
  // Code-block buffer
  // ==========================================================================

  logic         turbo_req_valid;
  logic         turbo_req_ready;
  logic         turbo_req_yield;
  logic         turbo_req_write;
  logic [7:0]   turbo_req_row;
  logic [2:0]   turbo_req_bank;
  logic [383:0] turbo_req_data;
  logic         ldpc_req_valid;
  logic         ldpc_req_ready;
  logic         ldpc_req_write;
  logic [7:0]   ldpc_req_row;
  logic [383:0] ldpc_req_data;
  logic         polar_req_valid;
  logic         polar_req_ready;
  logic         polar_req_write;
  logic [7:0]   polar_req_row;
  logic [383:0] polar_req_data;
  logic         turbo_rd_valid;
  logic         ldpc_rd_valid;
  logic         polar_rd_valid;
  logic [383:0] cb_rd_data;

  cb_buffer u_cb_buffer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fe_wr_valid     (fe_wr_valid),
    .fe_wr_ready     (fe_wr_ready),
    .fe_wr_row       (fe_wr_row),
    .fe_wr_data      (fe_wr_data),
    .turbo_req_valid (turbo_req_valid),
    .turbo_req_ready (turbo_req_ready),
    .turbo_req_yield (turbo_req_yield),
    .turbo_req_write (turbo_req_write),
    .turbo_req_row   (turbo_req_row),
    .turbo_req_bank  (turbo_req_bank),
    .turbo_req_data  (turbo_req_data),
    .ldpc_req_valid  (ldpc_req_valid),
    .ldpc_req_ready  (ldpc_req_ready),
    .ldpc_req_write  (ldpc_req_write),
    .ldpc_req_row    (ldpc_req_row),
    .ldpc_req_data   (ldpc_req_data),
    .polar_req_valid (polar_req_valid),
    .polar_req_ready (polar_req_ready),
    .polar_req_write (polar_req_write),
    .polar_req_row   (polar_req_row),
    .polar_req_data  (polar_req_data),
    .turbo_rd_valid  (turbo_rd_valid),
    .ldpc_rd_valid   (ldpc_rd_valid),
    .polar_rd_valid  (polar_rd_valid),
    .rd_data         (cb_rd_data)
  );

  // ==========================================================================
  // Job dispatch
  // ==========================================================================

  enc_job_t dispatch_job;
  logic     ldpc_job_valid;
  logic     ldpc_job_ready;
  logic     turbo_job_valid;
  logic     turbo_job_ready;
  logic     polar_job_valid;
  logic     polar_job_ready;
  logic     rm_job_valid;
  logic     rm_job_ready;
  enc_job_t rm_job;
  logic     dispatch_busy;

  job_dispatch u_job_dispatch (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .job_valid       (fe_job_valid),
    .job_ready       (fe_job_ready),
    .job             (fe_job),
    .dispatch_job    (dispatch_job),
    .ldpc_job_valid  (ldpc_job_valid),
    .ldpc_job_ready  (ldpc_job_ready),
    .turbo_job_valid (turbo_job_valid),
    .turbo_job_ready (turbo_job_ready),
    .polar_job_valid (polar_job_valid),
    .polar_job_ready (polar_job_ready),
    .rm_job_valid    (rm_job_valid),
    .rm_job_ready    (rm_job_ready),
    .rm_job          (rm_job),
    .busy            (dispatch_busy)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic         fill_grant;
  logic [1:0]   fill_family;

  logic         ldpc_col_valid;
  logic         ldpc_col_ready;
  logic [383:0] ldpc_col_data;
  logic [8:0]   ldpc_col_bits;
  logic         ldpc_col_last;
  logic         ldpc_busy;

  ldpc_engine #(
    .ROW_UNITS (LDPC_ROW_UNITS)
  ) u_ldpc (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_valid   (ldpc_job_valid),
    .job_ready   (ldpc_job_ready),
    .job         (dispatch_job),
    .req_valid   (ldpc_req_valid),
    .req_ready   (ldpc_req_ready),
    .req_write   (ldpc_req_write),
    .req_row     (ldpc_req_row),
    .req_data    (ldpc_req_data),
    .rd_valid    (ldpc_rd_valid),
    .rd_data     (cb_rd_data),
    .fill_grant  (fill_grant),
    .fill_family (fill_family),
    .col_valid   (ldpc_col_valid),
    .col_ready   (ldpc_col_ready),
    .col_data    (ldpc_col_data),
    .col_bits    (ldpc_col_bits),
    .col_last    (ldpc_col_last),
    .slot_free   (ldpc_slot_free),
    .slot_index  (ldpc_slot_index),
    .busy        (ldpc_busy)
  );

  logic         word_valid;
  logic         word_ready;
  logic [7:0]   word_addr;
  logic [127:0] word_data;
  logic         word_last;
  logic [23:0]  turbo_segment_words;
  logic [23:0]  turbo_segment_last;
  logic [7:0]   turbo_frontier;
  logic         turbo_stream_ready;
  logic         turbo_busy;

  turbo_engine u_turbo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_valid   (turbo_job_valid),
    .job_ready   (turbo_job_ready),
    .job         (dispatch_job),
    .req_valid   (turbo_req_valid),
    .req_ready   (turbo_req_ready),
    .req_yield   (turbo_req_yield),
    .req_write   (turbo_req_write),
    .req_row     (turbo_req_row),
    .req_bank    (turbo_req_bank),
    .req_data    (turbo_req_data),
    .rd_valid    (turbo_rd_valid),
    .rd_data     (cb_rd_data),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_last   (word_last),
    .segment_words (turbo_segment_words),
    .segment_last  (turbo_segment_last),
    .frontier      (turbo_frontier),
    .stream_ready  (turbo_stream_ready),
    .slot_free   (turbo_slot_free),
    .slot_index  (turbo_slot_index),
    .busy        (turbo_busy)
  );

  logic         polar_col_valid;
  logic         polar_col_ready;
  logic [383:0] polar_col_data;
  logic [8:0]   polar_col_bits;
  logic         polar_col_last;
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_index;
  logic         commit_pair;
  logic [511:0] commit_data;
  logic         polar_busy;

  polar_engine u_polar (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .job_valid           (polar_job_valid),
    .job_ready           (polar_job_ready),
    .job                 (dispatch_job),
    .req_valid           (polar_req_valid),
    .req_ready           (polar_req_ready),
    .req_write           (polar_req_write),
    .req_row             (polar_req_row),
    .req_data            (polar_req_data),
    .rd_valid            (polar_rd_valid),
    .rd_data             (cb_rd_data),
    .fill_grant          (fill_grant),
    .fill_family         (fill_family),
    .col_valid           (polar_col_valid),
    .col_ready           (polar_col_ready),
    .col_data            (polar_col_data),
    .col_bits            (polar_col_bits),
    .col_last            (polar_col_last),
    .slot_free           (polar_slot_free),
    .slot_index          (polar_slot_index),
    .fe_polar_popped     (fe_polar_popped),
    .mask_commit_pending (mask_commit_pending),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_index        (commit_index),
    .commit_pair         (commit_pair),
    .commit_data         (commit_data),
    .busy                (polar_busy)
  );

  // ==========================================================================
  // Rate matcher
  // ==========================================================================

  logic         col_select_polar;
  logic         col_valid;
  logic         col_ready;
  logic [383:0] col_data;
  logic [8:0]   col_bits;
  logic         col_last;
  logic         rm_valid;
  logic         rm_ready;
  logic [63:0]  rm_data;
  logic         rm_last;
  logic         cb_done;
  logic         tb_done;
  logic         rm_busy;

  // Column port owner
  assign col_select_polar = (fill_family == FAMILY_POLAR);
  assign col_valid        = col_select_polar ? polar_col_valid : ldpc_col_valid;
  assign col_data         = col_select_polar ? polar_col_data  : ldpc_col_data;
  assign col_bits         = col_select_polar ? polar_col_bits  : ldpc_col_bits;
  assign col_last         = col_select_polar ? polar_col_last  : ldpc_col_last;
  assign polar_col_ready  = col_select_polar & col_ready;
  assign ldpc_col_ready   = ~col_select_polar & col_ready;

  rate_matcher u_rate_matcher (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rm_job_valid (rm_job_valid),
    .rm_job_ready (rm_job_ready),
    .rm_job       (rm_job),
    .fill_grant   (fill_grant),
    .fill_family  (fill_family),
    .col_valid    (col_valid),
    .col_ready    (col_ready),
    .col_data     (col_data),
    .col_bits     (col_bits),
    .col_last     (col_last),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .word_last    (word_last),
    .turbo_segment_words (turbo_segment_words),
    .turbo_segment_last  (turbo_segment_last),
    .turbo_frontier      (turbo_frontier),
    .turbo_stream_ready  (turbo_stream_ready),
    .rm_valid     (rm_valid),
    .rm_ready     (rm_ready),
    .rm_data      (rm_data),
    .rm_last      (rm_last),
    .cb_done      (cb_done),
    .tb_done      (tb_done),
    .busy         (rm_busy)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic output_busy;

  output_stage u_output_stage (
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
    .busy       (output_busy)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  // Busy from a descriptor in the queue to the last beat's transfer
  logic core_busy;

  assign core_busy = (dq_level != '0) | fe_busy | dispatch_busy | ldpc_busy | turbo_busy |
                     polar_busy | rm_busy | output_busy;

  reg_block u_reg_block (
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_busy           (core_busy),
    .mask_commit_pending (mask_commit_pending),
    .dq_level            (dq_level),
    .dq_error_malformed  (dq_error_malformed),
    .fe_tb_dropped       (fe_tb_dropped),
    .fe_error            (fe_error),
    .tb_done             (tb_done),
    .cb_done             (cb_done),
    .commit_valid        (commit_valid),
    .commit_ready        (commit_ready),
    .commit_index        (commit_index),
    .commit_pair         (commit_pair),
    .commit_data         (commit_data)
  );

endmodule
