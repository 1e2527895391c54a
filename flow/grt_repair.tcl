# ============================================================================
# grt_repair.tcl -- slew, setup and hold repair on global-route parasitics
# ============================================================================

# The stock global-route step repairs with global-route parasitics kept up
# to date by incremental global routing after every change. On the third
# pass that took 41 minutes for 2,149 slew buffers, and hold repair had
# placed 418 buffers when the run was stopped. Here each round starts from
# the global-route estimate of every net, written as SPEF and read back for
# each corner; a net that repair changes gets a placement estimate instead,
# and the changed nets are routed again in one incremental pass at the end
# of the round. The next round starts from a fresh global-route estimate, so
# that what the placement estimate of a changed net missed is seen and
# repaired. Rounds end when nothing is left to repair or after
# GRT_REPAIR_ROUNDS.
#
# On the fourth pass one round left setup at -205.3 ps with fresh
# global-route parasitics, from slews of up to 721 ps on nets that repair
# had changed: their routes ran up to five times their length in the
# congested middle of the core, which the placement estimate cannot see.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_plain.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Changed nets are estimated with the flow's scaled wire model
source [file join [file dirname [info script]] wire_rc.tcl]

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(GRT_REPAIR_ROUNDS)] ? $::env(GRT_REPAIR_ROUNDS) : 3}]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Margins of this step, when given, in place of the flow's (config.mk):
# setup and hold are repaired here past what the routed database's
# extraction took from them on run sixth_pass (flow.mk)
foreach {name flow_name} {GRT_REPAIR_SETUP_MARGIN SETUP_SLACK_MARGIN GRT_REPAIR_HOLD_MARGIN HOLD_SLACK_MARGIN} {
  if {[env_var_exists_and_non_empty $name]} {
    set ::env($flow_name) $::env($name)
  }
}
puts "grt_repair: setup margin $::env(SETUP_SLACK_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
source [file join [file dirname [info script]] net_split.tcl]

if {![grt::have_routes]} {
  utl::error FLW 940 "grt_repair: 5_1_grt_plain.odb holds no global routes"
}

proc report_state {label} {
  puts "grt_repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "grt_repair: setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  puts "grt_repair: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

proc left_to_repair {} {
  return [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min] +
                [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# ============================================================================
# Parasitics
# ============================================================================

# Every net from its global route, read back as SPEF for each corner; nets
# that repair changes from then on get placement estimates
proc read_global_route_parasitics {} {
  set spef_base $::env(RESULTS_DIR)/5_1_grt_repair_in.spef
  foreach file [glob -nocomplain [file rootname $spef_base]*.spef] {
    file delete $file
  }
  estimate_parasitics -global_routing -spef_file $spef_base
  estimate_parasitics -placement
  set corners [sta::scenes]
  foreach corner $corners {
    if {[llength $corners] == 1} {
      set file $spef_base
    } else {
      set file [lindex [glob -nocomplain [file rootname $spef_base]*$corner*.spef] 0]
    }
    if {$file eq "" || ![file exists $file]} {
      utl::error FLW 941 "grt_repair: no SPEF written for corner $corner"
    }
    read_spef -corner $corner $file
  }
}

# ============================================================================
# Rounds
# ============================================================================

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

estimate_parasitics -global_routing
report_state "global route, global-route parasitics"

for {set round 1} {$round <= $rounds} {incr round} {
  if {[left_to_repair] == 0} {
    puts "grt_repair: nothing left to repair before round $round"
    break
  }
  read_global_route_parasitics
  report_state "round $round, global-route parasitics read back from SPEF"

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental

  repair_design_helper
  report_state "round $round, after design repair"
  # Long nets on near-critical paths are split by load clusters before the
  # setup repair, in the first round (net_split.tcl)
  if {$round == 1 && [env_var_exists_and_non_empty GRT_REPAIR_SPLIT_WIRE]} {
    net_split::split_long_nets $block $::env(SETUP_SLACK_MARGIN) $::env(GRT_REPAIR_SPLIT_WIRE) \
      $::env(GRT_REPAIR_SPLIT_FANOUT) $::env(GRT_REPAIR_SPLIT_LOADS) $::env(GRT_REPAIR_SPLIT_SPAN) \
      $::env(GRT_REPAIR_SPLIT_CELL) grt
    report_state "round $round, after splitting long nets"
  }
  # Removing a buffer merges two nets, which incremental global routing
  # does not follow (GRT-0013 on a routed gcd block)
  repair_timing_helper -setup -skip_buffer_removal
  report_state "round $round, after setup repair"
  repair_timing_helper -hold
  report_state "round $round, after hold repair"

  # Cells that this round did not add or resize stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$round.rpt

  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "grt_repair: round $round added $added cells and resized $resized"

  # The figure that counts is a fresh global-route estimate of every net
  estimate_parasitics -global_routing
  report_state "round $round done, fresh global-route parasitics"
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    incr added
  }
}
puts "grt_repair: $added cells added in all"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
