# ============================================================================
# shift.sdc -- scan shift mode constraints of channel_encoder
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# ASAP7 libraries count in ps and fF
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en has no case analysis, so the gated registers keep their clocks.
# Its 1 ns bound is set under Scan enable.

# ============================================================================
# Drive, load and derating
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% either way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================================
# Core clock interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Descriptor link
set desc_inputs  [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set_input_delay  {*}$core_clock -max 4000 $desc_inputs
set_input_delay  {*}$core_clock -min 0    $desc_inputs
set_output_delay {*}$core_clock -max 4000 $desc_outputs
set_output_delay {*}$core_clock -min 0    $desc_outputs

# Payload and output streams
set stream_inputs  [get_ports {pld_tvalid pld_tdata[*] pld_tlast out_tready}]
set stream_outputs [get_ports {pld_tready out_tvalid out_tdata[*] out_tlast}]
set_input_delay  {*}$core_clock -max 4000 $stream_inputs
set_input_delay  {*}$core_clock -min 0    $stream_inputs
set_output_delay {*}$core_clock -max 4000 $stream_outputs
set_output_delay {*}$core_clock -min 0    $stream_outputs

# Chains 0 to 14
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 4000 $scan_inputs
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_output_delay {*}$core_clock -max 4000 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

# ============================================================================
# Register port clock interfaces
# ============================================================================

set register_clock [at_mean_arrival reg_clk]

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_clock -max 4000 $reg_inputs
set_input_delay  {*}$register_clock -min 0    $reg_inputs
set_output_delay {*}$register_clock -max 4000 $reg_outputs
set_output_delay {*}$register_clock -min 0    $reg_outputs

# Scan chain 15
set_input_delay  {*}$register_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[15]}]

# ============================================================================
# Scan enable
# ============================================================================

# scan_en reaches the flops and clock gates of both clocks, and changes only
# while both clocks are stopped (integration notes, section 4). It is bounded
# like the resets, 1 ns from the pin to every SE and test-enable pin, and
# has no hold relation to either clock.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and reg_rst_n have no clock outside the block and each feeds a
# two-flop synchronizer. The zero input delay only makes the pin a timed
# start point, and the bound below is the real limit.
set_input_delay {*}$core_clock     0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]

# An unclocked reset pin has no hold relation to the synchronizer clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# reg_clk and clk are asynchronous, and every crossing ends in a
# synchronizer or captures held data. Each direction keeps the functional
# bound of 1 ns without clock latency, so shift never relaxes a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous clocks have no hold relation across the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
