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

# Nets left without wires by a repair route that stopped with DRT-1231 are
# routed first. A route that stops here as well hands the database, with
# the wires at the named pins taken off, to a new process of this script,
# since a second route in one process keeps the stopped one's state (see
# route_repair.tcl). Three such hand-overs at most.
set script [file normalize [info script]]
set unrouted [unrouted_nets $block]
if {$unrouted > 0} {
  set depth [expr {[env_var_exists_and_non_empty ROUTE_CLEAN_DEPTH] ? $::env(ROUTE_CLEAN_DEPTH) : 0}]
  puts "route_clean: $unrouted nets without wires, route [expr {$depth + 1}]"
  global_route -allow_congestion -verbose
  set report $::env(REPORTS_DIR)/5_3_route_clean_unrouted_[expr {$depth + 1}].rpt
  if {[catch {detailed_route -output_drc $report -verbose 1 {*}$route_args} message]} {
    set pins [pins_without_access]
    if {[llength $pins] == 0 || $depth >= 3} {
      error $message
    }
    set freed [free_pin_nets $block $pins]
    puts "route_clean: detailed route stopped ($message), $freed more nets lose their wires, routed in a new process"
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    set ::env(ROUTE_CLEAN_DEPTH) [expr {$depth + 1}]
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
    exit 0
  }
}

clean_markers $block $report $::env(ROUTE_CLEAN_ROUNDS) $route_args

if {![design_is_routed]} {
  utl::error FLW 933 "route_clean: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
