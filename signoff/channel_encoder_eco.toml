# ============================================================================
# channel_encoder_eco.toml -- sign-off configuration of the ECO revision
# ============================================================================

include = ["signoff/channel_encoder.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# The flat netlist holds about 200,000 cells, so every tool gets twice its
# default time
patience = 2

# The base folder can be named on the command line (-D base=...), as for
# make eco
[vars]
base = "build/flow/results"
eco  = "build/eco/results"

# The RTL is the frozen base's, so equivalence is against the base synthesis
[files]
synth = "$base/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the ECO revision
# ----------------------------------------------------------------------------

# The new top-level routes take more of the cycle outside the block
[[timing.port]]
name      = ["pld_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ----------------------------------------------------------------------------
# Against the routed base
# ----------------------------------------------------------------------------

# The output stream pins move and the clock tree is frozen. Placement is
# not held, because buffering may place or move up to 2% of the cells,
# which scripts/eco_disturbance.py counts.
[frozen]
start = "$base/6_final.odb"
keep  = ["ports", "clock_tree", "logic", "outline"]

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "scan_en changes only while clk and reg_clk are stopped, and reaches every SE and clock-gate test pin within the 1 ns bound of the shift constraints"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_reset_sync.stage_1", "u_reg_reset_sync.stage_1"]
reason = "each reset input is sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.cross_req", "u_reg_block.core_ack", "u_reset_sync.reset_out"]
reason = "request and acknowledge of the register access handshake, and the core's reset state read by the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.cross_word", "u_reg_block.cross_we", "u_reg_block.cross_wdata"]
reason = "held by the register port while cross_req is high, and used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.cross_rdata"]
reason = "held by the core while core_ack is high, and loaded into reg_rdata only once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The die and the bumps are the base's, so are its feed points
[power]
mode     = "func"
workload = "case=workload"
