# ============================================================================
# eco_func.sdc -- functional mode constraints of the ECO revision
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ============================================================================
# Core clock interfaces of the ECO revision
# ============================================================================

# The new top-level routes take more of the cycle outside the block, so the
# late budgets of both streams tighten and the early ones stay at zero. The
# delays keep the reference register of the base budgets, since OpenSTA
# can't move an input delay to another reference pin.

# Payload stream
set payload_inputs  [get_ports {pld_tvalid pld_tdata[*] pld_tlast}]
set payload_outputs [get_ports pld_tready]
set_input_delay  {*}$core_clock -max 500 $payload_inputs
set_output_delay {*}$core_clock -max 500 $payload_outputs

# Output stream
set output_inputs  [get_ports out_tready]
set output_outputs [get_ports {out_tvalid out_tdata[*] out_tlast}]
set_input_delay  {*}$core_clock -max 550 $output_inputs
set_output_delay {*}$core_clock -max 550 $output_outputs
