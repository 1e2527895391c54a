// ============================================================================
// boxes.v -- kit cells and macros left open in the mutant proofs
// ============================================================================

// The clock gate becomes a flop enable when the netlist is prepared, and a
// macro's pins become ports of the unit: its read data is a free input that
// both copies share, and its inputs are compared like outputs.

(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

(* blackbox *)
module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);
endmodule
