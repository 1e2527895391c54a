# ============================================================================
# channel_encoder.toml -- sign-off configuration of the base revision
# ============================================================================

include = ["signoff/channel_encoder.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# The flat netlist holds about 200,000 cells, so every tool gets twice its
# default time
patience = 2

# The results folder can be named on the command line (-D base=...), for a
# build made in another folder
[vars]
base = "build/flow/results"

[files]
synth = "$base/1_synth.v"
odb   = "$base/6_final.odb"
gds   = "$base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

# The bump feed points are in signoff/power_sources.toml, written from the
# final database by scripts/power_sources.py
[power]
mode     = "func"
workload = "case=workload"
