# ============================================================================
# floorplan.tcl -- L outline, keep-outs and pin placement
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set margin [core_margin]
lassign [notch_box] notch_x1 notch_y1 notch_x2 notch_y2

# ============================================================================
# Notch
# ============================================================================

# Rows stop one margin short of the notch, as they do at the die edge
set keepout_x [expr {$notch_x1 - $margin}]
set keepout_y [expr {$notch_y1 - $margin}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site       [$row getSite]
  set name       [$row getName]
  set origin     [$row getOrigin]
  set orient     [$row getOrient]
  set spacing    [$row getSpacing]
  set site_count [expr {($keepout_x - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $site_count $spacing
}

odb::dbBlockage_create $block $keepout_x $keepout_y $notch_x2 $notch_y2

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $notch_x2 $notch_y2
  }
}

# ============================================================================
# East corridor
# ============================================================================

# Kept free for the output routes and buffers of the ECO revision. The
# blockage is soft so that the taps in it stay legal and the ECO can still
# place its buffers there.
set corridor_width [microns 10.8]
set corridor [odb::dbBlockage_create $block \
  [expr {[$core xMax] - $corridor_width}] [$core yMin] [$core xMax] $keepout_y]
$corridor setSoft

# ============================================================================
# Pins
# ============================================================================

# Each pin is a short stub on the M4 or M5 track grid. A negative depth
# runs the stub west or south of the given point.
proc place_pin_line {names layer_name x y step_x step_y depth} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set half  [expr {[$layer getWidth] / 2}]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set box [list $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]]
    } else {
      set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]]
    }
    lassign [lsort -integer [list [lindex $box 0] [lindex $box 2]]] x1 x2
    lassign [lsort -integer [list [lindex $box 1] [lindex $box 3]]] y1 y2
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track {value} {
  set track [microns 0.048]
  return [expr {($value / $track) * $track + [microns 0.012]}]
}

proc whole_tracks {value} {
  set track [microns 0.048]
  return [expr {($value / $track) * $track}]
}

set pin_depth [microns 0.5]
set width     [expr {[$die xMax] - [$die xMin]}]

# West edge, payload to the south and descriptors to the north
set west_pins [concat [bus pld_tdata 64] pld_tlast pld_tvalid pld_tready \
  [bus desc_data 64] desc_valid desc_ready]
set pitch [whole_tracks [expr {([$core dy] - [microns 20]) / [llength $west_pins]}]]
place_pin_line $west_pins M4 [$die xMin] [on_track [expr {[$core yMin] + [microns 10]}]] \
  0 $pitch $pin_depth

# South edge, register port and scan inputs in the west half
set pitch [microns 0.768]
set register_pins [concat [bus scan_in 16] reg_clk reg_rst_n reg_req reg_we \
  [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_pin_line $register_pins M5 [on_track [expr {[$core xMin] + [microns 10]}]] [$die yMin] \
  $pitch 0 $pin_depth

# Core clock in the middle of the south edge to keep the tree balanced
set core_pins {scan_en rst_n clk}
place_pin_line $core_pins M5 [on_track [expr {[$die xMin] + $width / 2 - 2 * $pitch}]] \
  [$die yMin] $pitch 0 $pin_depth

set scan_pins [bus scan_out 16]
place_pin_line $scan_pins M5 [on_track [expr {[$die xMin] + $width / 2 + [microns 10]}]] \
  [$die yMin] $pitch 0 $pin_depth

# Output stream on the inner vertical edge of the notch. Data bit 0 is
# southmost, so the ECO order is this one reversed.
set notch_pins [concat [bus out_tdata 64] out_tlast out_tready out_tvalid]
set span  [expr {$notch_y2 - $margin - $notch_y1 - [microns 4]}]
set pitch [whole_tracks [expr {$span / [llength $notch_pins]}]]
place_pin_line $notch_pins M4 $notch_x1 [on_track [expr {$notch_y1 + [microns 2]}]] \
  0 $pitch [expr {-$pin_depth}]
