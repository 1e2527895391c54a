# ============================================================================
# route_repair.tcl -- timing and slew repair of the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The router's own result, or the database of an earlier repair round
if {[env_var_exists_and_non_empty ROUTE_REPAIR_INPUT]} {
  load_design $::env(ROUTE_REPAIR_INPUT) 5_1_grt.sdc
} else {
  load_design 5_2_route_drt.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ============================================================================
# Parasitics
# ============================================================================

# Every net keeps the extraction of its routed wires, read for each corner
# on its own, since one SPEF read for both corners left the fast corner's
# hold off. A net that repair changes gets a placement estimate with the
# flow's scaled wire model. The routed database keeps no global routes for
# routed nets, and global-route estimates stopped repair_design with RSZ-0074
# on run fifth_pass.
source [file join [file dirname [info script]] wire_rc.tcl]
estimate_parasitics -placement

# Extraction rewrites the wires in a form that the router then reads as
# open, so the routed database is extracted in a session of its own
# (route_extract.tcl) unless sign-off's parasitics are given
if {[env_var_exists_and_non_empty ROUTE_REPAIR_SPEF_DIR]} {
  set spef_slow [file join $::env(ROUTE_REPAIR_SPEF_DIR) SS.spef]
  set spef_fast [file join $::env(ROUTE_REPAIR_SPEF_DIR) FF.spef]
} else {
  set spef_slow $::env(RESULTS_DIR)/5_3_route_repair_in.spef
  set spef_fast $spef_slow
}
read_spef -corner WC $spef_slow
read_spef -corner BC $spef_fast

proc report_state {label} {
  puts "route_repair: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed"

# ============================================================================
# Snapshot of every net's pins
# ============================================================================

# A net whose pins change, move or get another master loses its wires, so
# that the router takes it up again
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}

set signature [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signature [$net getName] [net_signature $net]
}

set placement [dict create]
foreach inst [$block getInsts] {
  dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ============================================================================
# Clock gates, long nets and port registers
# ============================================================================

# The tree step holds the turbo tile's gates and the port registers near
# the mean arrival, and global-route repair splits the long nets
# (cts_post.tcl, grt_repair.tcl); the same edits can run here, each when
# its settings are given, for what routing moved.
source [file join [file dirname [info script]] clock_edits.tcl]
source [file join [file dirname [info script]] net_split.tcl]

proc refresh_nets {names} {
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

set edited_nets {}
proc record_and_refresh {names} {
  lappend ::edited_nets {*}$names
  refresh_nets $names
}
set clock_edits::refresh_command record_and_refresh

# Edits made in the database leave the estimator with nets to update that
# the resizer refuses (EST-0104). So every net is estimated again, the
# extraction read back, and the changed nets estimated.
proc settle_parasitics {} {
  estimate_parasitics -placement
  read_spef -corner WC $::spef_slow
  read_spef -corner BC $::spef_fast
  set still [lmap name [lsort -unique $::edited_nets] {expr {[get_nets -quiet $name] ne "" ? $name : [continue]}}]
  refresh_nets $still
}

if {[env_var_exists_and_non_empty ROUTE_REPAIR_GATE_PATTERN]} {
  clock_edits::balance_gates $block $::env(ROUTE_REPAIR_GATE_PATTERN) $::env(ROUTE_REPAIR_GATE_LOW) \
    $::env(ROUTE_REPAIR_GATE_HIGH) $::env(ROUTE_REPAIR_CLOCK_DELAY_CELL) rr
  settle_parasitics
  report_state "gates"
}

if {[env_var_exists_and_non_empty ROUTE_REPAIR_SPLIT_WIRE]} {
  set split [net_split::split_long_nets $block $::env(ROUTE_REPAIR_SETUP_MARGIN) $::env(ROUTE_REPAIR_SPLIT_WIRE) \
    $::env(ROUTE_REPAIR_SPLIT_FANOUT) $::env(ROUTE_REPAIR_SPLIT_LOADS) $::env(ROUTE_REPAIR_SPLIT_SPAN) \
    $::env(ROUTE_REPAIR_SPLIT_CELL) rr]
  set names {}
  foreach net [$block getNets] {
    if {[string match rr_split_net_* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  refresh_nets $names
  report_state "split"
}

# Registers on port paths more than ROUTE_REPAIR_PORT_SKEW ps after the mean
# arrival take an earlier clock pin, and those as far ahead of it get delay
# buffers ahead of their clock pins
clock_edits::hold_port_registers $block $::env(ROUTE_REPAIR_PORT_SKEW) $::env(ROUTE_REPAIR_DELAY_CELL) rr settle_parasitics

# ============================================================================
# Repair
# ============================================================================


repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose

# The resizer's repair inserts buffers and removes some again, and a net
# that it touched keeps the placement estimate although its pins are back
# as routed. So every net whose pins are unchanged gets its extraction back
# before the hold floor is chosen. On run ninth_pass the net from
# u_turbo.u_tile.g_segment[12].g_half[0].g_slot[5].bits[3] lost such a
# buffer again, and the estimate gave its path to u_turbo.u_tile.held[2214]
# +13.2 ps of hold at FF where its unchanged wires gave -0.6 ps.
proc changed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::signature $name] || [dict get $::signature $name] ne [net_signature $net]} {
      lappend names $name
    }
  }
  return $names
}
set ::edited_nets [changed_nets]
settle_parasitics
report_state "settled"

# Endpoints under ROUTE_REPAIR_HOLD_SELECT get delay buffers ahead of their
# pins up to the hold floor, at most three each, after the resizer's hold
# repair (ahead of it, insert_buffer crashed in the global router's net
# list). On sixth_pass the fifth round's hold buffers, placed to 5 ps on
# the estimate, came back at -0.4 ps at 3 endpoints once routed, and a round
# at an 8 ps margin placed 492 buffers among the tile's flops, whose
# detailed route then stopped twice on DRT-1231.
proc hold_floor {endpoints floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set floor_buffers 0
  foreach pin $endpoints {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set start [get_property $pin slack_min]
    # Each buffer goes at the pin, since a macro's location is its corner: on
    # run ninth_pass's database a buffer at bank 0's corner took the path to
    # its data pin wd_in[98] from over 30 ps of setup to -45.2 ps on the
    # estimate
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    for {set step 0} {$step < 3} {incr step} {
      if {[get_property $pin slack_min] >= $floor ||
          [get_property $pin slack_max] < $::env(ROUTE_REPAIR_SETUP_MARGIN) + 20} {
        break
      }
      set index $::hold_floor_buffers
      incr ::hold_floor_buffers
      set net [$iterm getNet]
      insert_buffer -buffer_cell $::env(ROUTE_REPAIR_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_floor_$index -net_name hold_floor_net_$index
      # A buffer that takes setup under its margin is taken back
      if {[get_property $pin slack_max] < $::env(ROUTE_REPAIR_SETUP_MARGIN)} {
        puts [format "route_repair: hold buffer at %s taken back, setup %.1f ps" $name [get_property $pin slack_max]]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy [$block findInst hold_floor_$index]
        odb::dbNet_destroy [$block findNet hold_floor_net_$index]
        break
      }
      incr floor_buffers
    }
    puts [format "route_repair: hold of %s %.1f ps to %.1f ps" $name $start [get_property $pin slack_min]]
  }
  return $floor_buffers
}
set ::hold_floor_buffers 0

if {[env_var_exists_and_non_empty ROUTE_REPAIR_HOLD_FLOOR]} {
  # The path ends are freed once a buffer goes in, so their pins are taken first
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                              -slack_max $::env(ROUTE_REPAIR_HOLD_SELECT)] {get_property $path endpoint}]
  puts "route_repair: [hold_floor $endpoints $::env(ROUTE_REPAIR_HOLD_FLOOR)] delay buffers for the hold floor"
}

# Paths from input ports keep a floor of their own. On run seventh_pass the
# path from scan_in[5] through three repeaters of its 200 um wire held
# +5.6 ps at SS on the flow's extraction and -6.3 ps on sign-off's.
if {[env_var_exists_and_non_empty ROUTE_REPAIR_PORT_HOLD_FLOOR]} {
  set endpoints [lmap path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 200 -endpoint_path_count 1 \
                              -slack_max $::env(ROUTE_REPAIR_PORT_HOLD_FLOOR)] {get_property $path endpoint}]
  puts "route_repair: [hold_floor $endpoints $::env(ROUTE_REPAIR_PORT_HOLD_FLOOR)] delay buffers for the port hold floor"
}

# A trial stops at the estimate, with the database untouched
if {[env_var_exists_and_non_empty ROUTE_REPAIR_ESTIMATE_ONLY]} {
  report_state "estimate"
  exit 0
}

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placement $name] &&
      [lindex [dict get $placement $name] 0] eq [[$inst getMaster] getName] &&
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

# ============================================================================
# Wires of the changed nets
# ============================================================================

set changed 0
set reroute_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend reroute_nets $name
  if {[info exists ::env(ROUTE_REPAIR_LIST)]} {
    puts "route_repair: net $name"
  }
  incr changed
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]} {
    incr added
  } elseif {[lindex [dict get $placement $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "route_repair: $added cells added, $resized resized, $changed nets to route again"

# Every signal net is routed again once many nets changed. On run
# sixth_pass 11,755 new cells and 23,439 rerouted nets stopped the
# incremental detailed route after 40 minutes with DRT-1231 (pins of
# untouched nets without an access point next to new cells).
proc destroy_signal_wires {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set full_route [expr {$changed > $::env(ROUTE_REPAIR_FULL_NETS)}]
if {$full_route} {
  destroy_signal_wires $block
  puts "route_repair: more than $::env(ROUTE_REPAIR_FULL_NETS) nets changed, every signal net is routed again"
}
global_connect

# Guides for the changed nets. The global router takes up only the nets
# without wires, and incremental global routing stopped repair with GRT-0703
# on nets whose routes the routed database no longer holds.
source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc_report $::env(REPORTS_DIR)/[expr {[env_var_exists_and_non_empty ROUTE_REPAIR_DRC] ? $::env(ROUTE_REPAIR_DRC) : "5_3_route_repair_drc.rpt"}]

source [file join [file dirname [info script]] route_markers.tcl]

# A route that stops with DRT-1231 is not run again here. On run
# thirteenth_pass, and again on the same database with the repair's nets
# taken off before the retry, the next detailed_route in this process began
# at the stopped route's violation count (2,637 at its first 10%) and rose,
# which points at state that the router keeps from the stopped route
# (inferred from the counts). The signal wires at the
# named pins' instances are taken off, as the sign-off tool's guide advises
# for this kit (section "asap7, at 20,000 cells and more"), and
# route_clean.tcl routes every net without wires in a process of its own.
set stopped 0
if {[catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]} {
  set pins [pins_without_access]
  if {$full_route || [llength $pins] == 0} {
    error $message
  }
  set freed [free_pin_nets $block $pins]
  puts "route_repair: detailed route stopped ($message) on [llength $pins] pins, $freed more nets lose their wires"
  puts "route_repair: the nets without wires are routed by route_clean.tcl"
  set stopped 1
} else {
  check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_repair_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 931 "route_repair: nets left unrouted"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$stopped} {
  exit 0
}

# ============================================================================
# Timing after the new wires
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_route_repair.spef
read_spef -corner WC $::env(RESULTS_DIR)/5_3_route_repair.spef
read_spef -corner BC $::env(RESULTS_DIR)/5_3_route_repair.spef
report_state "repaired"
