# ============================================================================
# lib.tcl -- outline and macro queries shared by the flow steps
# ============================================================================

# ============================================================================
# Outline
# ============================================================================

# Notch of the L in database units as {x1 y1 x2 y2}. It takes the northeast
# 35% of the width and 40% of the height, snapped outward to the site and
# row grid so the rows end on a whole site.
proc notch_box {} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set row   [lindex [$block getRows] 0]
  set site  [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set x1 [expr {[$die xMin] + int(floor(0.65 * $width / $site_width)) * $site_width}]
  set y1 [expr {[$die yMin] + int(floor(0.60 * $height / $row_height)) * $row_height}]
  return [list $x1 $y1 [$die xMax] [$die yMax]]
}

# Margin between the core and the die, also kept along the notch
proc core_margin {} {
  set block [ord::get_db_block]
  return [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]
}

proc microns {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# ============================================================================
# Macros
# ============================================================================

# Instance by hierarchical path, with either separator
proc find_macro {path} {
  set pattern "^[string map {/ {[./]}} $path]\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance matches $path"
}
