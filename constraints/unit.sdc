# ============================================================================
# unit.sdc -- one unit alone, for its register-to-register timing
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]

set_case_analysis 0 [get_ports scan_en]

# Ports face registers of the neighbouring units, so half a cycle is left
# to each side
set_input_delay  500 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 500 -clock clk [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
