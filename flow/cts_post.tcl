# ============================================================================
# cts_post.tcl -- SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block       [ord::get_db_block]
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Gates that cts_pre.tcl kept in place move freely again
foreach gate $::held_clock_gates {
  $gate setPlacementStatus PLACED
}

# ============================================================================
# Constraints with the built tree
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again, with scan_en out of case analysis as before the tree.
set ::clock_tree_built 1
source [file join $project_dir constraints func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is timed as in the shift constraints, 1 ns from its pin to every
# SE and test-enable pin with no hold relation (cts_pre.tcl)
unset_input_delay [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
source [file join $project_dir flow scan_reorder.tcl]
estimate_parasitics -placement
report_worst_slack -max

# The tree builder took its fanout limit from cts_pre.tcl. The limit is
# lifted here, since the SDC that this step writes is read by every later
# step, whose design repair would otherwise hold every signal net to it.
set_max_fanout 1e9 [current_design]

# ============================================================================
# Clock tree edits on the tree's estimate
# ============================================================================

# The slow corner's slew on every tree pin is held below the target on the
# tree's wire estimate, which lies below the 60 ps of the project's clock
# slew check by what routing added on run sixth_pass (flow/clock_edits.tcl).
# The turbo tile's segment gates are held just after the mean arrival, and
# early port registers get delay buffers, here rather than on the routed
# database.
source [file join $project_dir flow clock_edits.tcl]
proc cts_refresh {names} {
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}
set clock_edits::refresh_command cts_refresh
proc report_tree_slew {label} {
  lassign [clock_edits::tree_slew_state [ord::get_db_block] $::env(CTS_SLEW_TARGET)] over worst pin
  puts [format "cts_post: %s: %d tree pins over %s ps, worst %.1f ps at %s" $label $over $::env(CTS_SLEW_TARGET) $worst $pin]
}
set tree_sizes {x4 x12 x16f x24}

report_tree_slew "tree as built"
clock_edits::repair_tree_slew $block $::env(CTS_SLEW_TARGET) $tree_sizes
estimate_parasitics -placement
report_tree_slew "after slew repair"

if {[env_var_exists_and_non_empty CTS_GATE_PATTERN]} {
  clock_edits::balance_gates $block $::env(CTS_GATE_PATTERN) $::env(CTS_GATE_LOW) $::env(CTS_GATE_HIGH) \
    $::env(CTS_CLOCK_DELAY_CELL) cts
  estimate_parasitics -placement
  clock_edits::repair_tree_slew $block $::env(CTS_SLEW_TARGET) $tree_sizes
  estimate_parasitics -placement
  report_tree_slew "after gate balancing"
}

# Every other gate's flops are held within CTS_GATE_ALL_LOW to
# CTS_GATE_ALL_HIGH ps of the mean arrival. On run seventh_pass the tree
# builder left the gates' flops between 63 ps before and 82 ps after it.
if {[env_var_exists_and_non_empty CTS_GATE_ALL_LOW]} {
  clock_edits::balance_gates $block $::env(CTS_GATE_ALL_EXCLUDE) $::env(CTS_GATE_ALL_LOW) $::env(CTS_GATE_ALL_HIGH) \
    $::env(CTS_CLOCK_DELAY_CELL) cts_all
  estimate_parasitics -placement
  clock_edits::repair_tree_slew $block $::env(CTS_SLEW_TARGET) $tree_sizes
  estimate_parasitics -placement
  report_tree_slew "after balancing every gate"
}

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Pins by their database names, which carry the escaped brackets of
# generate blocks already
proc sta_pin {inst pin} {
  set found [sta::find_pin "[$inst getName]/$pin"]
  if {$found eq "" || $found eq "NULL"} {
    utl::error FLW 914 "cts_post: no timing pin [$inst getName]/$pin"
  }
  return $found
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 911 "cts_post: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean clock arrival at the flops
set flop_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match {*DFF*} [get_property [get_cells -of_objects $pin] ref_name]] ||
      [string match {SDFH*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_arrivals [pin_arrival $pin]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts_post: flop clock arrival min %.1f mean %.1f max %.1f ps" \
  [tcl::mathfunc::min {*}$flop_arrivals] $flop_mean [tcl::mathfunc::max {*}$flop_arrivals]]

# The SRAMs are clocked about 40 ps before the flops' mean at the slow
# corner, which covers their 50 ps input hold and gives the read paths the
# time. On run sixth_pass the routed lead came out 5.7 ps below the lead
# asked for here (34.3 ps at SS), so 46 ps are asked for.
set sram_lead   46
set sram_target [expr {$flop_mean - $sram_lead}]

# Taps are the tree's buffers ahead of any clock gate
set taps  {}
set nets  {}
foreach name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]] {
  lappend nets [$block findNet $name]
}
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lappend taps [list [$output getNet] [pin_arrival [sta_pin $inst Y]] {*}[center [$inst getBBox]]]
    lappend nets [$output getNet]
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 912 "cts_post: the clock tree has no buffers to tap"
}

# BUFx4 stages drove their wire and the macro's 25 fF clock pin at up to
# 145 ps of slew at SS on run sixth_pass; BUFx12 stages hold it inside the
# tree's slew target
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu           [$block getDbUnitsPerMicron]

# Near an SRAM the tree's buffers are already within about 50 ps of the
# flops' mean, so each SRAM pin takes an earlier tap and a chain of buffers
# beside the macro. The tap is the nearest buffer that arrives up to 120 ps
# before the latest arrival asked for.
proc early_tap {taps latest x y} {
  foreach window {120 250} {
    set best          ""
    set best_distance 1e12
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$arrival <= $latest && $arrival >= $latest - $window && $distance < $best_distance} {
        set best          [list $net $arrival $tap_x $tap_y]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc sram_pin {iterm} {
  return [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
}

# The first stage sits at the tap, so that the tap's load does not follow
# the chain's length, and the others are spread evenly up to the macro, so
# that no stage drives more than about 60 um of wire
proc minimum_stages {tap_location x y dbu} {
  lassign $tap_location tap_x tap_y
  set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
  return [expr {max(1, int(ceil($distance / 60.0)))}]
}

proc build_chain {block master index stages tap tap_location iterm x y} {
  foreach inst [$block getInsts] {
    if {[string match "sram_clock_buffer_${index}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  $iterm disconnect
  foreach net [$block getNets] {
    if {[string match "sram_clock_${index}_*" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign $tap_location tap_x tap_y
  set input $tap
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$stage"]
    set share  [expr {$stages == 1 ? 0.0 : $stage / double($stages - 1)}]
    $buffer setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $iterm connect $input
}

# First guess at 25 ps a stage. Each pass then corrects the stage count
# from the measured arrival, with the pin's own delay a stage once two
# lengths have been timed, since the chain's wires differ from pin to pin.
set stage_delay 25
set hung  {}
set index 0
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set macro [$iterm getInst]
  set box   [$macro getBBox]
  lassign [center [$iterm getBBox]] pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set chain_x [expr {[$box xMin] - 6 * $dbu}]
  } else {
    set chain_x [expr {[$box xMax] + 5 * $dbu}]
  }
  set tap [early_tap $taps [expr {$sram_target - 60}] $chain_x $pin_y]
  if {$tap eq ""} {
    utl::error FLW 913 "cts_post: no clock tap early enough for [$macro getName]"
  }
  lassign $tap tap_net tap_arrival tap_x tap_y
  set stages [expr {max([minimum_stages [list $tap_x $tap_y] $chain_x $pin_y $dbu], round(($sram_target - $tap_arrival - 20) / double($stage_delay)))}]
  build_chain $block $buffer_master $index $stages $tap_net [list $tap_x $tap_y] $iterm $chain_x $pin_y
  lappend hung [list $index $iterm $tap_net $tap_arrival [list $tap_x $tap_y] $chain_x $pin_y $stages $stage_delay {}]
  incr index
}
global_connect

# A pin still late with the fewest stages that its distance allows moves
# to a tap that arrives earlier by at least what is left over
set passes 8
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement
  report_worst_slack -max
  set adjusted {}
  set changed  0
  foreach item $hung {
    lassign $item index iterm tap_net tap_arrival tap_location chain_x chain_y stages delay previous
    set arrival [pin_arrival [sram_pin $iterm]]
    set error   [expr {$arrival - $sram_target}]
    if {$previous ne "" && [lindex $previous 0] != $stages && [lindex $previous 2] eq $tap_net} {
      set measured [expr {($arrival - [lindex $previous 1]) / double($stages - [lindex $previous 0])}]
      if {$measured >= 8 && $measured <= 80} {
        set delay $measured
      }
    }
    puts [format "cts_post: pass %d %-36s %-4s %2d stages of %4.1f ps, error %+.1f ps" $pass [[$iterm getInst] getName] [[$iterm getMTerm] getName] $stages $delay $error]
    set previous [list $stages $arrival $tap_net]
    if {$pass < $passes && abs($error) > 9} {
      set wanted  [expr {$stages - round($error / $delay)}]
      set fewest  [minimum_stages $tap_location $chain_x $chain_y $dbu]
      if {$wanted < $fewest} {
        set tap [early_tap $taps [expr {$tap_arrival - ($error - ($stages - $fewest) * $delay) - 5}] $chain_x $chain_y]
        if {$tap ne ""} {
          lassign $tap tap_net tap_arrival tap_x tap_y
          set tap_location [list $tap_x $tap_y]
          set fewest [minimum_stages $tap_location $chain_x $chain_y $dbu]
        }
        set wanted $fewest
      }
      if {$wanted != $stages || $tap_net ne [lindex $previous 2]} {
        set stages $wanted
        build_chain $block $buffer_master $index $stages $tap_net $tap_location $iterm $chain_x $chain_y
        incr changed
      }
    }
    lappend adjusted [list $index $iterm $tap_net $tap_arrival $tap_location $chain_x $chain_y $stages $delay $previous]
  }
  set hung $adjusted
  if {$changed == 0} {
    break
  }
  global_connect
}
puts [format "cts_post: flop mean arrival %.1f ps, SRAM target %.1f ps" $flop_mean $sram_target]

# ============================================================================
# Slew of the SRAM chains and port registers
# ============================================================================

estimate_parasitics -placement
clock_edits::repair_tree_slew $block $::env(CTS_SLEW_TARGET) $tree_sizes
estimate_parasitics -placement
report_tree_slew "after the SRAM chains"

# Port registers more than CTS_PORT_SKEW ps after the mean take an earlier
# clock pin, and those as far ahead of it get delay buffers ahead of their
# clock pins (sign-off allows 50 ps)
clock_edits::hold_port_registers $block $::env(CTS_PORT_SKEW) $::env(CTS_PORT_DELAY_CELL) cts \
  {estimate_parasitics -placement}
estimate_parasitics -placement
report_tree_slew "tree done"

# ============================================================================
# Timing repair and legalisation
# ============================================================================

# Setup only. The tree's wires are estimated here on M5 alone, and on the
# third pass the routed clock wires moved flop arrivals by up to 100 ps
# against that estimate, so that hold repaired here (7,745 buffers) still
# missed by 95 ps at global route on 3,679 endpoints. Hold is repaired once,
# on global-route parasitics (grt_repair.tcl).
repair_timing_helper -setup
detailed_placement

# Legalisation moves the tree's new cells, the SRAM chains' stages among
# them, so the slew is repaired once more on the legal placement
estimate_parasitics -placement
report_tree_slew "legalised"
lassign [clock_edits::repair_tree_slew $block $::env(CTS_SLEW_TARGET) $tree_sizes] resized repeaters
if {$resized + $repeaters > 0} {
  detailed_placement
  estimate_parasitics -placement
  report_tree_slew "legalised and repaired"
}
check_placement -verbose
global_connect
