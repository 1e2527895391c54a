# ============================================================================
# channel_encoder.limits.toml -- channel encoder sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# Ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM counts 1.5 mW in the drop analysis
[power.macro_mw]
fakeram_256x128   = 1.5
fakeram_256x64    = 1.5
fakeram7_256x32   = 1.5
fakeram7_64x256   = 1.5
fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Scan shift binds first, so shift is never held to the functional periods
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Payload, output stream and the remaining ports in func
# The entry has no mode so that the ECO's own tighter entries can bind ahead of it
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Bounding box of the L at 46% starting utilisation: 321.516 x 247.320 um,
# from the synthesised netlist of the frozen RTL
[[goal]]
figure = "die_area_um2"
max    = 79518

# ----------------------------------------------------------------------------
# Throughput, from the testbench's FIGURE lines
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_max_ldpc_bg1_cycles"
max    = 300

[[goal]]
figure = "bench_max_family_change_idle_cycles"
max    = 1000

[[goal]]
figure = "bench_max_output_bubble_cycles"
max    = 0
