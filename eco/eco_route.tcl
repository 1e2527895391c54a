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
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# A route that stops with DRT-1231 (a pin of an untouched net without an
# access point, as on the final base of sixth_pass) runs again once with the
# signal wires at the named pins' cells taken off too, as the sign-off
# tool's guide advises for this kit (section "asap7, at 20,000 cells and
# more"). The pins are read back from this step's log.
proc pins_without_access {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log]} {
    return {}
  }
  after 2000
  set handle [open $log]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

set block [ord::get_db_block]
if {[catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]} {
  set pins [pins_without_access]
  if {![llength $pins]} {
    error $message
  }
  set freed 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" &&
          [[$iterm getMTerm] getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "eco_route: detailed route stopped ($message) on [llength $pins] pins, $freed more nets routed again"
  source $::env(FASTROUTE_TCL)
  source [file join [file dirname [info script]] .. flow global_route_pre.tcl]
  global_route -allow_congestion -verbose
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
}

# On the sixth pass the ECO's route ended with 4 markers, which the nets at
# them cleared once routed again on the base's repair
source [file join [file dirname [info script]] .. flow route_markers.tcl]
clean_markers $block $drc_report 3 $route_args
if {![design_is_routed]} {
  utl::error FLW 934 "eco_route: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
