# ============================================================================
# cts_pre.tcl -- clock wire model and SRAM clock pins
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
