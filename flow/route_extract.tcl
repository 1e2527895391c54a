# ============================================================================
# route_extract.tcl -- parasitics of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The router's own result, or the database of an earlier repair round
if {[env_var_exists_and_non_empty ROUTE_REPAIR_INPUT]} {
  load_design $::env(ROUTE_REPAIR_INPUT) 5_1_grt.sdc
} else {
  load_design 5_2_route_drt.odb 5_1_grt.sdc
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_route_repair_in.spef
