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
# Gated branches near the mean clock arrival
# ============================================================================

# On run sixth_pass the turbo tile's 32 segment clocks reached their flops
# between 444 and 547 ps at SS, against a mean of 486 ps over every clk
# register. The early segments took the tile's setup paths 45 ps short, and
# the late ones broke the port skew. So a gate whose flops are early gets a
# clock buffer ahead of its clock pin, and a late one takes its clock pin
# from the net ahead of its driving buffer, until its flops' mean lies in
# the window above the mean arrival.
proc gate_clock_pins {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          lappend pins [get_pins "[$load getName]/CLK"]
        } elseif {[regexp {^(BUF|INV)} $master] ||
                  ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

proc mean_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc refresh_nets {names} {
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The buffer ahead of a gate's clock pin and that buffer's input net
proc upstream_net {clock_iterm} {
  set driver [net_driver [$clock_iterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set gate_buffers 0
set gate_moves 0
if {[env_var_exists_and_non_empty ROUTE_REPAIR_GATE_PATTERN]} {
  set dbu [$block getDbUnitsPerMicron]
  set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
  set mean_arrival [mean_clock_arrival $clock_pins]
  set window_low  [expr {$mean_arrival + $::env(ROUTE_REPAIR_GATE_LOW)}]
  set window_high [expr {$mean_arrival + $::env(ROUTE_REPAIR_GATE_HIGH)}]
  puts [format "route_repair: gates held between %.1f and %.1f ps, mean clk arrival %.1f ps" \
    $window_low $window_high $mean_arrival]
  set delay_master [[ord::get_db] findMaster $::env(ROUTE_REPAIR_CLOCK_DELAY_CELL)]
  set gate_nets {}
  set gates {}
  foreach gate [$block getInsts] {
    if {[regexp {^ICG} [[$gate getMaster] getName]] &&
        [regexp $::env(ROUTE_REPAIR_GATE_PATTERN) [$gate getName]]} {
      lappend gates $gate
    }
  }
  # Gates share their upstream nets, so a second pass takes up what the
  # later moves of the first changed
  foreach gate [concat $gates $gates] {
    set pins [gate_clock_pins $gate]
    if {[llength $pins] == 0} {
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    set start [mean_clock_arrival $pins]
    set arrival $start
    for {set step 0} {$step < 4} {incr step} {
      if {$arrival > $window_high} {
        set upstream [upstream_net $clock_iterm]
        if {$upstream eq "NULL"} {
          break
        }
        set old [$clock_iterm getNet]
        set old_name [$old getName]
        $clock_iterm disconnect
        $clock_iterm connect $upstream
        incr gate_moves
        # A buffer left without loads goes
        if {[llength [net_loads $old]] == 0} {
          set driver [net_driver $old]
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old
        }
        lappend gate_nets $old_name [$upstream getName]
        refresh_nets [list $old_name [$upstream getName]]
      } elseif {$arrival < $window_low} {
        lassign [$gate getLocation] x y
        set net [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $delay_master gate_delay_$gate_buffers]
        set delay_net [odb::dbNet_create $block gate_delay_net_$gate_buffers]
        $delay_net setSigType [$net getSigType]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delay_net
        $clock_iterm disconnect
        $clock_iterm connect $delay_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr gate_buffers
        lappend gate_nets [$net getName] [$delay_net getName]
        refresh_nets [list [$net getName] [$delay_net getName]]
      } else {
        break
      }
      set arrival [mean_clock_arrival $pins]
    }
    puts [format "route_repair: gate %s flops %.1f ps to %.1f ps (%d flops)" [$gate getName] $start $arrival [llength $pins]]
  }
  puts "route_repair: $gate_buffers clock buffers ahead of gates, $gate_moves gate clock pins moved ahead of a buffer"

  # The edits above are made in the database, which leaves the estimator
  # with nets to update that the resizer refuses (EST-0104). So every net is
  # estimated again, the extraction read back, and the changed nets estimated.
  estimate_parasitics -placement
  read_spef -corner WC $spef_slow
  read_spef -corner BC $spef_fast
  refresh_nets [lsort -unique $gate_nets]
  report_state "gates"
}

# ============================================================================
# Long nets on failing paths
# ============================================================================

# On run sixth_pass every failing setup path crossed the turbo tile's select
# net, where one BUFx24 drives 110 loads in a 16 um square with 89 ps of
# wire delay on sign-off's extraction, and then one of the tile's capture
# nets (up to 78 ps over 87 um). The resizer's rebuffering of them came out
# 40 to 60 ps slower once routed than on its estimate. So such a net gets a
# buffer at the centre of each cluster of its loads instead.
proc cluster_loads {iterms count} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set size [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set chunk [lrange $sorted [expr {int($cluster * $size)}] [expr {int(($cluster + 1) * $size) - 1}]]
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk])}] \
                          [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk])}]]
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance Inf
      for {set cluster 0} {$cluster < $count} {incr cluster} {
        lassign [lindex $centres $cluster] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $cluster
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set cluster 0} {$cluster < $count} {incr cluster} {
      set chunk [lindex $members $cluster]
      if {[llength $chunk] > 0} {
        lset centres $cluster [list [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 1}]] / double([llength $chunk])}] \
                                    [expr {[tcl::mathop::+ {*}[lmap p $chunk {lindex $p 2}]] / double([llength $chunk])}]]
      }
    }
  }
  set result {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set chunk [lindex $members $cluster]
    if {[llength $chunk] > 0} {
      lappend result [list [lindex $centres $cluster] [lmap p $chunk {lindex $p 0}]]
    }
  }
  return $result
}

set split_buffers 0
if {[env_var_exists_and_non_empty ROUTE_REPAIR_SPLIT_WIRE]} {
  set dbu [$block getDbUnitsPerMicron]
  set long_nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $::env(ROUTE_REPAIR_SETUP_MARGIN)] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" &&
          $arrival - $previous > $::env(ROUTE_REPAIR_SPLIT_WIRE)} {
        dict set long_nets [get_full_name [get_nets -of_objects $pin]] 1
      }
      set previous $arrival
    }
  }
  foreach name [dict keys $long_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] < $::env(ROUTE_REPAIR_SPLIT_FANOUT) || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {double(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
    set count [expr {max(int(ceil(double([llength $loads]) / $::env(ROUTE_REPAIR_SPLIT_LOADS))),
                         int(ceil($span / $::env(ROUTE_REPAIR_SPLIT_SPAN))))}]
    if {$count < 2} {
      continue
    }
    set clusters [cluster_loads $loads $count]
    foreach cluster $clusters {
      lassign $cluster centre members
      lassign $centre x y
      set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $::env(ROUTE_REPAIR_SPLIT_CELL) -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name split_$split_buffers -net_name split_net_$split_buffers
      refresh_nets [list split_net_$split_buffers]
      incr split_buffers
    }
    refresh_nets [list $name]
    puts [format "route_repair: net %s with %d loads over %.1f um split in %d" $name [llength $loads] $span [llength $clusters]]
  }
  sta::delays_invalid
  puts "route_repair: $split_buffers buffers on long nets"
  report_state "split"
}

# ============================================================================
# Port registers near the mean clock arrival
# ============================================================================

# Sign-off holds the registers on port paths within 50 ps of the mean clock
# arrival of clk. Some of them, chain ends among them, sit on short branches
# near the clock root (99 ps early at global route on run sixth_pass), so
# each early one gets buffers ahead of its clock pin.
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk reg_clk rst_n reg_rst_n}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
              dict set registers [$inst getName] 1
            }
            continue
          }
          if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND} ||
                ($forward ? ![$other isOutputSignal] : ![$other isInputSignal]) ||
                [dict exists $seen [$other_net getName]]} {
              continue
            }
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

set clock_pins [all_registers -clock [get_clocks clk] -clock_pins]
set total 0.0
foreach pin $clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean_arrival [expr {$total / [llength $clock_pins]}]
set port_skew_target $::env(ROUTE_REPAIR_PORT_SKEW)
set delay_buffers 0
foreach name [port_registers $block] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq "" || [lsearch -exact $clock_pins $pin] < 0} {
    continue
  }
  set inst [$block findInst $name]
  set start [get_property $pin arrival_max_rise]
  for {set step 1} {$step <= 4 && $mean_arrival - [get_property $pin arrival_max_rise] > $port_skew_target} {incr step} {
    lassign [$inst getLocation] x y
    set net [get_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $::env(ROUTE_REPAIR_DELAY_CELL) -net $net -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_skew_$delay_buffers
    incr delay_buffers
  }
  set end [get_property $pin arrival_max_rise]
  if {$end != $start || $mean_arrival - $end > $port_skew_target} {
    puts [format "route_repair: port register %s clock %.1f ps to %.1f ps against the mean %.1f ps" $name $start $end $mean_arrival]
  }
}
puts "route_repair: $delay_buffers delay buffers ahead of port registers' clock pins"
set latest ""
set latest_arrival -Inf
foreach name [port_registers $block] {
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin ne "" && [lsearch -exact $clock_pins $pin] >= 0 && [get_property $pin arrival_max_rise] > $latest_arrival} {
    set latest $name
    set latest_arrival [get_property $pin arrival_max_rise]
  }
}
puts [format "route_repair: latest port register %s at %.1f ps, %.1f ps after the mean" $latest $latest_arrival [expr {$latest_arrival - $mean_arrival}]]

# ============================================================================
# Repair
# ============================================================================


repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose

# Endpoints under ROUTE_REPAIR_HOLD_SELECT get delay buffers ahead of their
# pins up to the hold floor, at most three each, after the resizer's hold
# repair (ahead of it, insert_buffer crashed in the global router's net
# list). On sixth_pass the fifth round's hold buffers, placed to 5 ps on
# the estimate, came back at -0.4 ps at 3 endpoints once routed, and a round
# at an 8 ps margin placed 492 buffers among the tile's flops, whose
# detailed route then stopped twice on DRT-1231.
if {[env_var_exists_and_non_empty ROUTE_REPAIR_HOLD_FLOOR]} {
  set dbu [$block getDbUnitsPerMicron]
  set floor_buffers 0
  # The path ends are freed once a buffer goes in, so their pins are taken first
  set endpoints [lmap path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                              -slack_max $::env(ROUTE_REPAIR_HOLD_SELECT)] {get_property $path endpoint}]
  foreach pin $endpoints {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set start [get_property $pin slack_min]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    for {set step 0} {$step < 3} {incr step} {
      if {[get_property $pin slack_min] >= $::env(ROUTE_REPAIR_HOLD_FLOOR) ||
          [get_property $pin slack_max] < $::env(ROUTE_REPAIR_SETUP_MARGIN) + 20} {
        break
      }
      insert_buffer -buffer_cell $::env(ROUTE_REPAIR_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_floor_$floor_buffers -net_name hold_floor_net_$floor_buffers
      incr floor_buffers
    }
    puts [format "route_repair: hold of %s %.1f ps to %.1f ps" $name $start [get_property $pin slack_min]]
  }
  puts "route_repair: $floor_buffers delay buffers for the hold floor"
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

# The pins that the router names in DRT-1231, read back from this step's log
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

# An incremental route that stops with DRT-1231 is run again with the
# signal wires at the named pins' instances taken off as well, as the
# sign-off tool's guide advises for this kit (section "asap7, at 20,000 cells
# and more"), up to three times, and after that every signal net is routed
# again. On sixth_pass the sixth round's route stopped a second time on
# another tile flop's pin.
set attempt 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]} {
  incr attempt
  if {$full_route} {
    error $message
  }
  set pins [pins_without_access]
  if {$attempt <= 3 && [llength $pins] > 0} {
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
    puts "route_repair: detailed route stopped ($message) on [llength $pins] pins, $freed more nets routed again"
  } else {
    puts "route_repair: detailed route stopped ($message), every signal net is routed again"
    destroy_signal_wires $block
    set full_route 1
  }
  global_route -allow_congestion -verbose
}

check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 931 "route_repair: nets left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ============================================================================
# Timing after the new wires
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_route_repair.spef
read_spef -corner WC $::env(RESULTS_DIR)/5_3_route_repair.spef
read_spef -corner BC $::env(RESULTS_DIR)/5_3_route_repair.spef
report_state "repaired"
