# ============================================================================
# outline.tcl -- L outline sized from the synthesised netlist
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

set utilization  0.46
set aspect       1.3
set notch_width  0.35
set notch_height 0.40
set margin       2.16
set site_width   0.054
set row_height   0.27

# The notch takes its share of the core, so the L alone meets the target
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect * (1.0 - $notch_width * $notch_height)}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width  [expr {ceil($aspect * $height / (2 * $site_width)) * 2 * $site_width}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "L core %.1f um2, outline %.3f x %.3f um" $core_area $width $height]

set out [open $::env(FLOW_RESULTS)/outline.mk w]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
  $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
close $out
