# ============================================================================
# cones.ys -- logic between the registers and each probe net
# ============================================================================

read_slang --threads 2 --top channel_encoder -G LDPC_ROW_UNITS=2 \
  --blackboxed-module fakeram_256x128 \
  --blackboxed-module fakeram_256x64 \
  --blackboxed-module fakeram7_256x32 \
  --blackboxed-module fakeram7_64x256 \
  --blackboxed-module fakeregfile_64x64 \
  --blackboxed-module ICGx2_ASAP7_75t_L \
  -f sources.f
hierarchy -top channel_encoder

# Probe list written by make
script probes.ys
setattr -set keep 1 @probes

# The flow's own steps up to the cell mapping, so that the registers carry
# the names, widths and state encodings of the placed netlist. The memory
# passes are those of flow/synth_canonicalize.tcl, and make checks the synth
# options against SYNTH_ARGS in flow/config.mk, because cones with recoded
# state machines read the netlist's binary state bits as one-hot ones.
memory_collect
memory_map
synth -flatten -top channel_encoder -run :fine -noabc -nofsm
synth -flatten -top channel_encoder -run fine:check -noabc -nofsm
opt
setundef -zero

# ============================================================================
# Cut at every register, latch and macro
# ============================================================================

delete t:$_*DFF*_ t:$_DLATCH*_ t:$_*SR*_ t:ICGx2_ASAP7_75t_L t:fake*
delete -output o:*
setundef -undriven -expose
expose @probes
opt_clean

rename channel_encoder probe_cones
write_json probe_cones.json
write_verilog -noattr probe_cones.v
