# ============================================================================
# cts_pre.tcl -- clock wire model, SRAM clock pins, held gates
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
