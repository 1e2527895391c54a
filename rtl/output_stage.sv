// ============================================================================
// output_stage.sv -- alternating output registers with per-group selects
// ============================================================================

module output_stage (
  input  logic        clk,
  input  logic        rst,

  input  logic        rm_valid,
  output logic        rm_ready,
  input  logic [63:0] rm_data,
  input  logic        rm_last,

  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [63:0] out_tdata,
  output logic        out_tlast,

  output logic        busy
);

  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 64 / GROUPS;

  logic [63:0] data_a;
  logic [63:0] data_b;
  logic        last_a;
  logic        last_b;
  logic        valid_a;
  logic        valid_b;
  logic        select_a;
  logic        select_b;
  logic        previous_select_b;
  logic        consumed;
  logic        transfer;
  logic        accept;
  logic        back_valid;
  logic        load_b;
  logic        space;

  // Handshakes
  assign transfer = out_tvalid & out_tready;
  assign accept   = rm_valid & rm_ready;

  // Port selects and multiplexers
  // Each group of output bits has its own pair of one-hot select flops, so
  // that no select drives more than one group's multiplexers. The pairs are
  // equal, and keep stops synthesis from merging them into one.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_select_a;
    logic group_select_b;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        group_select_a <= 1'b1;
        group_select_b <= 1'b0;
      end else if (transfer) begin
        group_select_a <= group_select_b;
        group_select_b <= group_select_a;
      end
    end

    assign out_tdata[group*GROUP_BITS +: GROUP_BITS] =
      ({GROUP_BITS{group_select_a}} & data_a[group*GROUP_BITS +: GROUP_BITS]) |
      ({GROUP_BITS{group_select_b}} & data_b[group*GROUP_BITS +: GROUP_BITS]);
  end

  assign out_tlast = (g_group[GROUPS-1].group_select_a & last_a) |
                     (g_group[GROUPS-1].group_select_b & last_b);

  // The control logic reads the first pair
  assign select_a = g_group[0].group_select_a;
  assign select_b = g_group[0].group_select_b;

  // The register that left the port last cycle keeps its valid flag for one
  // more cycle, because out_tready must not reach the register enables. The
  // change of select marks it free in that cycle.
  assign consumed   = select_b ^ previous_select_b;
  assign back_valid = ((select_b & valid_a) | (select_a & valid_b)) & ~consumed;

  // Beats fill the port register when it is empty, else the other one
  assign load_b = accept & (select_b ^ out_tvalid);

  // Room for a beat next cycle when nothing leaves now
  assign space = ~back_valid & ~(out_tvalid & accept);

  // Port valid and the registered ready, the only other flops behind
  // out_tready
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      rm_ready   <= 1'b0;
    end else begin
      out_tvalid <= accept | (transfer ? back_valid : out_tvalid);
      rm_ready   <= out_tready | space;
    end
  end

  // A register keeps its valid for a cycle after its beat has left
  assign busy = valid_a | valid_b;

  always_ff @(posedge clk) begin
    if (rst)
      previous_select_b <= 1'b0;
    else
      previous_select_b <= select_b;
  end

  // Register A
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      last_a  <= 1'b0;
    end else if (accept && !load_b) begin
      valid_a <= 1'b1;
      last_a  <= rm_last;
    end else if (consumed && select_b) begin
      valid_a <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !load_b)
      data_a <= rm_data;
  end

  // Register B
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      last_b  <= 1'b0;
    end else if (load_b) begin
      valid_b <= 1'b1;
      last_b  <= rm_last;
    end else if (consumed && select_a) begin
      valid_b <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_b)
      data_b <= rm_data;
  end

endmodule
