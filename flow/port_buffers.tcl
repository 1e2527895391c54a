# ============================================================================
# port_buffers.tcl -- output-stream port buffers and port-path repair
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

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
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

  # Flops that launch the port path, through buffers
  set drivers [list $source]
  if {![is_flop $source]} {
    set drivers {}
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      while {$driver ne "" && [is_buffer $driver]} {
        set driver [net_driver [buffer_net $driver in]]
      }
      lappend drivers $driver
    }
  }
  foreach driver $drivers {
    if {$driver ne "" && [is_flop $driver]} {
      set port_flops([$driver getName]) $driver
    }
  }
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

# The tree step later regroups the scan chains, and a long scan hop on a
# port flop's only output gave it 166 ps of clock to output as an SDFHx1 and
# 112 ps as an SDFHx3, so every port flop is made an SDFHx4 here
set resized 0
foreach name [array names port_flops] {
  set master [[$port_flops($name) getMaster] getName]
  if {[regsub {^SDFHx[123]_} $master SDFHx4_ larger]} {
    if {![replace_cell [sta::find_instance $name] $larger]} {
      utl::error FLW 924 "port_buffers: $name cannot become $larger"
    }
    incr resized
  }
}
puts "port_buffers: [array size port_flops] port flops, $resized made SDFHx4"

# ============================================================================
# out_tready
# ============================================================================

# The input buffer moves to the middle of its loads, which sit with the
# output stage. A buffer at the pin would leave the ECO's route from the
# east edge to the external driver alone, and halfway was tried and drew a
# hold buffer onto the pin's own wire after the tree.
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
set x [expr {$sum_x / $count}]
set y [expr {$sum_y / $count}]
replace_cell [$buffer getName] $input_master
place_inst -name [$buffer getName] -location [list $x $y] -status PLACED
puts [format "port_buffers: out_tready buffer made %s at (%.1f, %.1f) um, %d loads" $input_master $x $y $count]

# ============================================================================
# Repair to the review margin
# ============================================================================

# The base must leave 350 ps on every output-stream port for the ECO's longer
# routes, and the flow's own repair stops at zero slack. These ports are
# therefore repaired here against their budget raised by that margin and by
# 50 ps that the clock tree later takes from them (late port flops, early
# capture), and the design's budgets are set back afterwards. Larger scan
# flops are allowed for this repair alone, since a port select drives 17
# multiplexers.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set base_budget    400
set review_margin  350
set tree_allowance 50
set margin_budget  [expr {$base_budget + $review_margin + $tree_allowance}]

set_input_delay  -clock clk -max $margin_budget [get_ports out_tready]
set_output_delay -clock clk -max $margin_budget [get_ports {out_tvalid out_tlast out_tdata[*]}]
unset_dont_use {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
report_worst_slack -max
repair_timing -setup -setup_margin 0
report_worst_slack -max

# Reading the SDC again would not lower the raised budgets, because the
# written SDC adds its delays with -add_delay
set_dont_use $::env(DONT_USE_CELLS)
set_input_delay  -clock clk -max $base_budget [get_ports out_tready]
set_output_delay -clock clk -max $base_budget [get_ports {out_tvalid out_tlast out_tdata[*]}]
