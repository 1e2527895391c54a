# ============================================================================
# generic.ys -- flat generic-cell netlist for four-state simulation
# ============================================================================

# Macros and the clock-gate cell stay as instances, so the simulation
# takes the same models for them as the RTL run does.
read_slang --threads 2 --top channel_encoder -G LDPC_ROW_UNITS=2 \
  --blackboxed-module fakeram_256x128 \
  --blackboxed-module fakeram_256x64 \
  --blackboxed-module fakeram7_256x32 \
  --blackboxed-module fakeram7_64x256 \
  --blackboxed-module fakeregfile_64x64 \
  --blackboxed-module ICGx2_ASAP7_75t_L \
  -f sources.f

synth -flatten -top channel_encoder -noabc

# Don't-care constants are tied low, as a technology mapper would choose some
# value for them. Left at x they reach logic that the RTL never lets them reach.
setundef -zero

write_verilog -noattr generic.v
