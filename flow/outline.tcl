# ============================================================================
# outline.tcl -- fixed L outline and its utilisation
# ============================================================================

read_db $::env(FLOW_RESULTS)/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist area
# ============================================================================

# Flops are counted at the size of the scan flop that replaces them
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Outline
# ============================================================================

# The outline was sized at the freeze from that netlist (46% of the L) and is
# now fixed by the specification's die-area goal. Later netlists are placed
# in it, and their utilisation is reported here.
set width        321.516
set height       247.320
set notch_width  0.35
set notch_height 0.40
set margin       2.16
set site_width   0.054
set row_height   0.27

set core_width  [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set notch_area  [expr {(floor($notch_width * $width / $site_width) * $site_width + $margin) *
                       (floor($notch_height * $height / $row_height) * $row_height + $margin)}]
set l_area      [expr {$core_width * $core_height - $notch_area}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "outline %.3f x %.3f um, L core about %.0f um2, utilisation %.1f%%" \
  $width $height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

set out [open $::env(FLOW_RESULTS)/outline.mk w]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
close $out
