# ============================================================================
# port_buffers.tcl -- output-stream port buffers beside the output stage
# ============================================================================

# The output stage sits at the notch's inner corner, up to 90 um from its
# base pins, and the ECO moves the pins to the east edge, up to 200 um from
# the corner. Placement puts each port buffer at its pin, so the weak gate or
# flop behind it drives the whole route inside the block. Each buffer is
# therefore made strong and moved beside the cell it serves, so that the
# route of either revision hangs on a BUFx6f.

set block         [ord::get_db_block]
set output_master BUFx6f_ASAP7_75t_L
set input_master  BUFx4_ASAP7_75t_L

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc buffer_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# Output ports
# ============================================================================

# Repair buffers between the gate and the port buffer only carried the route
# that now moves, so they go
set moved   0
set removed {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match out_* $name] || $name eq "out_tready"} {
    continue
  }
  set port_net [[$block findBTerm $name] getNet]
  set buffer   [net_driver $port_net]
  if {$buffer eq "" || ![is_buffer $buffer]} {
    utl::error FLW 920 "port_buffers: $name has no port buffer"
  }

  set source [net_driver [buffer_net $buffer in]]
  while {$source ne "" && [is_buffer $source] && [llength [net_loads [buffer_net $source out]]] == 1} {
    lappend removed [$source getName]
    set source [net_driver [buffer_net $source in]]
  }
  if {$source eq ""} {
    utl::error FLW 921 "port_buffers: $name has no driving cell"
  }

  replace_cell [$buffer getName] $output_master
  place_inst -name [$buffer getName] -location [location_um $source] -status PLACED
  incr moved
}
# remove_buffers takes every buffer of the design when its names match
# nothing, so the names are checked first
if {[llength $removed] > 0} {
  if {[llength [get_cells -quiet $removed]] != [llength $removed]} {
    utl::error FLW 923 "port_buffers: repair buffers not found: $removed"
  }
  remove_buffers {*}$removed
}
puts "port_buffers: $moved output buffers made $output_master beside their drivers, [llength $removed] repair buffers removed"

# ============================================================================
# out_tready
# ============================================================================

# The input buffer moves to the middle of its loads, which sit with the
# output stage
set buffer [lindex [net_loads [[$block findBTerm out_tready] getNet]] 0]
if {$buffer eq "" || ![is_buffer $buffer]} {
  utl::error FLW 922 "port_buffers: out_tready has no input buffer"
}
set loads [net_loads [buffer_net $buffer out]]
set sum_x 0.0
set sum_y 0.0
foreach load $loads {
  lassign [location_um $load] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $loads]
replace_cell [$buffer getName] $input_master
place_inst -name [$buffer getName] -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -status PLACED
puts [format "port_buffers: out_tready buffer made %s at (%.1f, %.1f) um, %d loads" \
  $input_master [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
