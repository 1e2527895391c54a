# ============================================================================
# route_clean.tcl -- route again the nets at the routed-database repair's
# remaining markers
# ============================================================================

# On run sixth_pass the repair's incremental detailed route ended with 173
# markers (98 shorts, most on M2 between a new net and an old one) that the
# router's later passes no longer reduced. The nets at each marker lose
# their wires and are routed again, at most ROUTE_CLEAN_ROUNDS times.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
# The marker report of the route before
set report $::env(REPORTS_DIR)/$::env(REPORT_OF_ROUTE)

source [file join [file dirname [info script]] route_markers.tcl]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
source [file join [file dirname [info script]] global_route_pre.tcl]

clean_markers $block $report $::env(ROUTE_CLEAN_ROUNDS) $route_args

if {![design_is_routed]} {
  utl::error FLW 933 "route_clean: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
