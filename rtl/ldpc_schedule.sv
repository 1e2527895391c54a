// ============================================================================
// ldpc_schedule.sv -- LDPC step sequencer and shift pipeline
// ============================================================================

module ldpc_schedule #(
  parameter int ROW_UNITS = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,
  input  logic                     abort,
  input  logic                     bg,
  input  logic [2:0]               ils,
  input  logic [2:0]               lift_shift,
  input  logic [3:0]               lift_factor,
  input  logic [8:0]               zc,
  input  logic [4:0]               kb,
  input  logic                     take,
  output logic                     op_valid,
  output logic [4:0]               op_column,
  output logic [ROW_UNITS-1:0]     op_entry,
  output logic [ROW_UNITS*9-1:0]   op_right_shift,
  output logic [ROW_UNITS*9-1:0]   op_left_shift,
  output logic                     op_start,
  output logic                     op_extension,
  output logic                     op_unload,
  output logic                     op_unload_core,
  output logic [5:0]               op_unload_base,
  output logic [1:0]               op_unload_count,
  output logic [6:0]               op_unload_column,
  output logic                     op_zero,
  output logic                     op_systematic,
  output logic                     op_parity,
  output logic [1:0]               op_parity_index
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic [4:0]             column;
    logic [ROW_UNITS-1:0]   entry;
    logic                   start;
    logic                   extension;
    logic                   unload;
    logic                   unload_core;
    logic [5:0]             unload_base;
    logic [1:0]             unload_count;
    logic [6:0]             unload_column;
    logic                   zero;
    logic                   systematic;
    logic                   parity;
    logic [ROW_UNITS*9-1:0] residue;
    logic [ROW_UNITS*9-1:0] low;
  } step_t;

  // ==========================================================================
  // Step sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_RUN,
    SEQ_FLUSH
  } sequencer_t;

  sequencer_t             sequencer;
  logic [8:0]             step;
  logic                   at_group_start;
  logic [5:0]             group_base;
  logic                   previous_valid;
  logic [5:0]             previous_base;
  logic [1:0]             previous_count;

  logic                   rom_final;
  logic                   rom_last;
  logic [4:0]             rom_column;
  logic [ROW_UNITS-1:0]   rom_entry;
  logic [ROW_UNITS*9-1:0] rom_value;

  logic [STAGES-1:0]      stage_valid;
  logic [1:0]             slot_count;
  logic [1:0]             slot_left;
  logic                   slot_push;
  logic                   advance;
  logic                   emit;
  logic [5:0]             row_limit;
  logic [5:0]             group_rows;
  logic [1:0]             group_count;
  logic [4:0]             info_columns;
  step_t                  rom_step;
  step_t                  flush_step;

  ldpc_shift_rom #(
    .ROW_UNITS (ROW_UNITS)
  ) u_shift_rom (
    .bg         (bg),
    .ils        (ils),
    .step       (step),
    .final_step (rom_final),
    .last_step  (rom_last),
    .column     (rom_column),
    .entry      (rom_entry),
    .value      (rom_value)
  );

  // The pipeline moves on the fill of the two output slots alone, so that
  // the issue decision does not reach the stage enables
  assign advance = (slot_count != 2'd2);
  assign emit    = advance && (sequencer != SEQ_IDLE) && !abort;

  assign info_columns = bg ? 5'd10 : 5'd22;

  // Rows in the current group
  assign row_limit   = (group_base < 6'd4) ? 6'd4 : (bg ? 6'd42 : 6'd46);
  assign group_rows  = row_limit - group_base;
  assign group_count = (group_rows < 6'(ROW_UNITS)) ? group_rows[1:0] : 2'(ROW_UNITS);

  always_comb begin
    rom_step              = '0;
    rom_step.column       = rom_column;
    rom_step.entry        = rom_entry;
    rom_step.start        = at_group_start;
    rom_step.extension    = (group_base >= 6'd4);
    rom_step.unload       = at_group_start && previous_valid;
    rom_step.unload_core  = (previous_base < 6'd4);
    rom_step.unload_base  = previous_base;
    rom_step.unload_count = previous_count;
    rom_step.residue      = rom_value;

    // Columns from Kb to Kg-1 are zero and are never read
    rom_step.zero          = (rom_column >= kb) && (rom_column < info_columns);
    rom_step.systematic    = (rom_column >= 5'd2) && (rom_column < info_columns);
    rom_step.parity        = (rom_column >= info_columns);
    rom_step.unload_column = 7'(info_columns) + 7'(previous_base);

    flush_step              = '0;
    flush_step.start        = 1'b1;
    flush_step.extension    = 1'b1;
    flush_step.unload       = previous_valid;
    flush_step.unload_core  = (previous_base < 6'd4);
    flush_step.unload_base  = previous_base;
    flush_step.unload_count = previous_count;
    flush_step.zero          = 1'b1;
    flush_step.unload_column = 7'(info_columns) + 7'(previous_base);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer <= SEQ_IDLE;
    end else if (abort) begin
      sequencer <= SEQ_IDLE;
    end else if (start) begin
      sequencer      <= SEQ_RUN;
      step           <= '0;
      at_group_start <= 1'b1;
      group_base     <= '0;
      previous_valid <= 1'b0;
    end else if (emit && sequencer == SEQ_RUN) begin
      step           <= step + 9'd1;
      at_group_start <= rom_last;
      if (rom_last) begin
        previous_valid <= 1'b1;
        previous_base  <= group_base;
        previous_count <= group_count;
        group_base     <= group_base + 6'(group_count);
      end
      if (rom_final) begin
        sequencer <= SEQ_FLUSH;
      end
    end else if (emit) begin
      sequencer <= SEQ_IDLE;
    end
  end

  // ==========================================================================
  // Shift pipeline: V mod Zc with Zc = a * 2^j
  // ==========================================================================

  // Conditional subtraction of a * 2^i, used for i = 6 down to 0 because
  // V >> j stays below a * 2^7 for every set.
  function automatic logic [8:0] reduce(input logic [8:0] value, input logic [3:0] factor, input int level);
    logic [9:0] scaled;
    scaled = 10'(factor) << level;
    return ({1'b0, value} >= scaled) ? 9'({1'b0, value} - scaled) : value;
  endfunction

  step_t stage [STAGES];

  logic [8:0] low_mask;
  logic [8:0] right_reduced [ROW_UNITS];
  logic [8:0] right_kept    [ROW_UNITS];

  assign low_mask = 9'((10'd1 << lift_shift) - 10'd1);

  always_comb begin
    for (int unit = 0; unit < ROW_UNITS; unit++) begin
      right_reduced[unit] = ((stage[3].residue[unit*9 +: 9] - 9'(lift_factor)) << lift_shift) | stage[3].low[unit*9 +: 9];
      right_kept[unit]    = (stage[3].residue[unit*9 +: 9] << lift_shift) | stage[3].low[unit*9 +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage[0] <= (sequencer == SEQ_FLUSH) ? flush_step : rom_step;

      stage[1] <= stage[0];
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        stage[1].residue[unit*9 +: 9] <= reduce(reduce(stage[0].residue[unit*9 +: 9] >> lift_shift, lift_factor, 6), lift_factor, 5);
        stage[1].low[unit*9 +: 9]     <= stage[0].residue[unit*9 +: 9] & low_mask;
      end

      stage[2] <= stage[1];
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        stage[2].residue[unit*9 +: 9] <= reduce(reduce(stage[1].residue[unit*9 +: 9], lift_factor, 4), lift_factor, 3);
      end

      stage[3] <= stage[2];
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        stage[3].residue[unit*9 +: 9] <= reduce(reduce(stage[2].residue[unit*9 +: 9], lift_factor, 2), lift_factor, 1);
      end

      // The last stage holds the right shift in residue and the left shift in
      // low. Both outcomes of the final subtraction are formed in parallel.
      stage[4] <= stage[3];
      for (int unit = 0; unit < ROW_UNITS; unit++) begin
        if (stage[3].residue[unit*9 +: 9] >= 9'(lift_factor)) begin
          stage[4].residue[unit*9 +: 9] <= right_reduced[unit];
          stage[4].low[unit*9 +: 9]     <= zc - right_reduced[unit];
        end else begin
          stage[4].residue[unit*9 +: 9] <= right_kept[unit];
          stage[4].low[unit*9 +: 9]     <= zc - right_kept[unit];
        end
      end
    end
  end

  // ==========================================================================
  // Output slots
  // ==========================================================================

  step_t slot [2];

  assign slot_push = advance && stage_valid[STAGES-1];
  assign slot_left = slot_count - 2'(take);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_left + 2'(slot_push);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slot[0] <= slot[1];
    end
    if (slot_push) begin
      slot[slot_left[0]] <= stage[STAGES-1];
    end
  end

  assign op_valid         = (slot_count != 2'd0);
  assign op_column        = slot[0].column;
  assign op_entry         = slot[0].entry;
  assign op_right_shift   = slot[0].residue;
  assign op_left_shift    = slot[0].low;
  assign op_start         = slot[0].start;
  assign op_extension     = slot[0].extension;
  assign op_unload        = slot[0].unload;
  assign op_unload_core   = slot[0].unload_core;
  assign op_unload_base   = slot[0].unload_base;
  assign op_unload_count  = slot[0].unload_count;
  assign op_unload_column = slot[0].unload_column;
  assign op_zero          = slot[0].zero;
  assign op_systematic    = slot[0].systematic;
  assign op_parity        = slot[0].parity;
  assign op_parity_index  = 2'(slot[0].column - info_columns);

endmodule
