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
# The marker report of the route before, and of each round's route here
set stem [file rootname $::env(REPORT_OF_ROUTE)]
set report $::env(REPORTS_DIR)/$::env(REPORT_OF_ROUTE)

# The nets that the router's marker report names, supplies left out
proc marker_nets {report} {
  set nets {}
  set markers 0
  if {![file exists $report]} {
    utl::error FLW 932 "route_clean: no marker report $report"
  }
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Split on white space: as a Tcl list the names would lose the
      # backslashes of their escaped brackets
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [list $markers [lsort -unique $nets]]
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
source [file join [file dirname [info script]] global_route_pre.tcl]

for {set round 1} {$round <= $::env(ROUTE_CLEAN_ROUNDS)} {incr round} {
  lassign [marker_nets $report] markers names
  puts "route_clean: round $round, $markers markers on [llength $names] nets"
  if {$markers == 0} {
    break
  }
  set freed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      puts "route_clean: no signal net $name"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "route_clean: $freed nets lose their wires"
  global_route -allow_congestion -verbose
  set report $::env(REPORTS_DIR)/${stem}_clean_$round.rpt
  detailed_route -output_drc $report -verbose 1 {*}$route_args
}
lassign [marker_nets $report] markers names
puts "route_clean: $markers markers left"

if {![design_is_routed]} {
  utl::error FLW 933 "route_clean: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
