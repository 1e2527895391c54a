# ============================================================================
# eco_route.tcl -- detailed route of the ECO's changed nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc

# The router keeps every net that still has its wires through its first
# three passes, so only the nets that the ECO changed are routed there. Later
# passes repair whatever markers are left, old wires included.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args ECO_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
