# ============================================================================
# notch_cleanup.tcl -- move stray cells out of the notch and corridor
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set block  [ord::get_db_block]
set margin [core_margin]
lassign [notch_box] notch_x1 notch_y1
set keepout_x [expr {$notch_x1 - $margin}]
set keepout_y [expr {$notch_y1 - $margin}]

# Buffers from timing-driven placement start on Steiner points, and a few
# over the notch are not spread out again. Each goes to the nearer inner
# edge of the L so that legalisation only has a short way to move it.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x || [$box yMax] <= $keepout_y} {
    continue
  }
  set west_shift  [expr {[$box xMax] - $keepout_x}]
  set south_shift [expr {[$box yMax] - $keepout_y}]
  if {$west_shift < $south_shift} {
    $inst setLocation [expr {[$box xMin] - $west_shift}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[$box yMin] - $south_shift}]
  }
  incr moved
}
puts "notch_cleanup: $moved cells moved out of the notch"

# ============================================================================
# ECO corridor
# ============================================================================

# The corridor's blockage is soft, which global placement does not see, so
# a cell placed into it goes west to the corridor's edge
set moved 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$area xMin] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} {
      continue
    }
    $inst setLocation [expr {[$area xMin] - ([$box xMax] - [$box xMin])}] [$box yMin]
    incr moved
  }
}
puts "notch_cleanup: $moved cells moved out of the ECO corridor"

global_connect
