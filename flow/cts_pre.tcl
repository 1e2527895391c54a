# ============================================================================
# cts_pre.tcl -- scan enable tree, clock wire model, SRAM clock pins
# ============================================================================

# The tree is routed on M5, whose resistance lies far below the platform's
# clock wire estimate
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] wire_rc.tcl]

# Non-default rule of the tree's nets (set_cts_config -apply_ndr), when
# CTS_NDR names a strategy; otherwise the tree builder's default
if {[info exists ::env(CTS_NDR)] && $::env(CTS_NDR) ne ""} {
  set_cts_config -apply_ndr $::env(CTS_NDR)
  puts "cts_pre: non-default rule strategy $::env(CTS_NDR)"
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Placement buffers the scan enable's SE and test-enable pins as a chain: on
# run fourteenth_pass's tree-step database the farthest pin sat 30 buffers
# and 3.6 ns behind scan_en at SS. The shift constraints bound scan_en at
# 1 ns, so the chain is replaced here by a tree: the pins in groups of at
# most SCAN_TREE_LEAF by halving along the longer side, a buffer for each
# group next to its centre, and the buffers in groups of at most
# SCAN_TREE_FANOUT, level by level, up to the port's input buffer.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_tree_leaf   [expr {[info exists ::env(SCAN_TREE_LEAF)] ? $::env(SCAN_TREE_LEAF) : 16}]
set scan_tree_fanout [expr {[info exists ::env(SCAN_TREE_FANOUT)] ? $::env(SCAN_TREE_FANOUT) : 4}]
set scan_tree_cells  [list [$db findMaster BUFx4f_ASAP7_75t_L] [$db findMaster BUFx12f_ASAP7_75t_L]]

# Port buffer and the net it drives
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {$port_buffer ne "" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 960 "scan_enable_tree: scan_en does not drive one input buffer alone"
    }
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 961 "scan_enable_tree: scan_en has no input buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]

# Chain buffers behind the port buffer, and the pins they serve
set sinks {}
set chain {}
set front [list $root_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend chain $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  set front $next
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_enable_tree: [llength $chain] chain buffers taken out, [llength $sinks] pins"

# Groups of at most size items, halved along the longer side. An item is
# {iterm x y}.
proc scan_tree_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {int(ceil(double([llength $items]) / $size))}]
  set half [expr {int(ceil($groups / 2.0)) * [llength $items] / $groups}]
  return [concat [scan_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_tree_groups [lrange $sorted $half end] $size]]
}

proc scan_tree_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

# Level by level from the pins
set items [lmap iterm $sinks {scan_tree_item $iterm}]
set level 0
set buffers 0
while {[llength $items] > $scan_tree_fanout} {
  set size   [expr {$level == 0 ? $scan_tree_leaf : $scan_tree_fanout}]
  set master [lindex $scan_tree_cells [expr {$level == 0 ? 0 : 1}]]
  set next {}
  set count 0
  foreach group [scan_tree_groups $items $size] {
    set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group])}]

    # Next to the member nearest the centre, which lies on a row
    set site ""
    set best Inf
    foreach item $group {
      set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
      if {$distance < $best} {
        set best $distance
        set site [[[lindex $item 0] getInst] getLocation]
      }
    }
    set name "scan_enable_buffer_${level}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$site
    $buffer setPlacementStatus PLACED
    lappend next [scan_tree_item [$buffer findITerm A]]
    incr count
  }
  puts "scan_enable_tree: level $level, $count [$master getName]"
  incr buffers $count
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $root_net
}
puts "scan_enable_tree: $buffers buffers in $level levels, [llength $items] on the port buffer [$port_buffer getName]"

detailed_placement

# ============================================================================
# Clock pins and gates
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins leave the clock net here and are
# hung on the register tree once it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 910 "cts_pre: [$inst getName] [[$iterm getMTerm] getName] has no clock net"
      }
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# The tree builder ends a branch at no more than the design's fanout limit
# of sinks (15 by default). On run sixth_pass the leaf-level branches under
# the LDPC engine's gates drove 12 to 18 leaf buffers over up to 80 um, at up
# to 110 ps of slew at SS once routed. With a limit of 6 the builder adds a
# level instead: on the sixth pass's placement the tree pins over 60 ps at
# SS on the tree's estimate fell from 401 to 20, with 8,329 tree cells
# against 6,600. cts_post.tcl lifts the limit again.
set_max_fanout $::env(CTS_MAX_FANOUT) [current_design]

# The tree builder moves each clock gate to the centre of its output net's
# bounding box. Where that centre lies on an SRAM or the notch, the gate
# lands beyond the legaliser's reach, and the tree step stops with DPL-0036
# (run twelfth_pass: the front end's packer gate, moved 52 um into
# code-block bank 1). Such a gate is moved here towards that centre as far
# as the free area allows, legalised, and fixed for the tree builder, and
# cts_post.tcl frees it again. Left at its placed site instead, the LDPC
# engine's gate drove its tree's root 80 um away at 155 ps of slew.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clearance [expr {3 * $dbu}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}

proc on_obstacle {x y obstacles clearance} {
  foreach box $obstacles {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      return 1
    }
  }
  return 0
}

set ::held_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gate_box [$inst getBBox]
  set sink_x {}
  set sink_y {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $sink_x] == 0} {
    continue
  }
  set sinks_x [lsort -integer $sink_x]
  set sinks_y [lsort -integer $sink_y]
  set gate_x  [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
  set gate_y  [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
  set centre_x [expr {([lindex $sinks_x 0] + [lindex $sinks_x end]) / 2}]
  set centre_y [expr {([lindex $sinks_y 0] + [lindex $sinks_y end]) / 2}]
  if {![on_obstacle $centre_x $centre_y $obstacles 0]} {
    continue
  }

  # Last free point on the way from the placed site to the centre
  set free_x $gate_x
  set free_y $gate_y
  for {set step 1} {$step <= 100} {incr step} {
    set x [expr {$gate_x + ($centre_x - $gate_x) * $step / 100}]
    set y [expr {$gate_y + ($centre_y - $gate_y) * $step / 100}]
    if {![on_obstacle $x $y $obstacles $clearance]} {
      set free_x $x
      set free_y $y
    }
  }
  $inst setLocation [expr {$free_x - [$gate_box getDX] / 2}] [expr {$free_y - [$gate_box getDY] / 2}]
  lappend ::held_clock_gates $inst
}
if {[llength $::held_clock_gates] > 0} {
  detailed_placement
}
foreach gate $::held_clock_gates {
  $gate setPlacementStatus FIRM
}
puts "cts_pre: [llength $::held_clock_gates] clock gates moved short of an SRAM or the notch and kept there: [lmap gate $::held_clock_gates {set location [$gate getLocation]; format {%s at (%.1f, %.1f)} [$gate getName] [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]}]"
