# ============================================================================
# macros.tcl -- SRAM placement along the data flow
# ============================================================================

source [file join [file dirname [info script]] lib.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
lassign [notch_box] notch_x1 notch_y1

set width    [expr {double([$die dx]) / $dbu}]
set height   [expr {double([$die dy]) / $dbu}]
set notch_x  [expr {double($notch_x1) / $dbu}]
set notch_y  [expr {double($notch_y1) / $dbu}]
set margin   [expr {double([core_margin]) / $dbu}]
set corridor 10.8
set channel  10.0

# Pins of every SRAM are on its left edge, so only R0 and MY keep them
# vertical and facing west or east
proc place_sram {path x y orient} {
  set inst [find_macro $path]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# ============================================================================
# Descriptor queue
# ============================================================================

# North of the west band, pins toward the descriptor port registers
place_sram u_desc_queue/u_ram/u_macro [expr {$margin + 14.0}] [expr {$height - $margin - 42.0}] R0

# ============================================================================
# Code-block buffer
# ============================================================================

# Three columns west of centre against the north core edge. Banks 0 and 1
# stand back to back, pins west and east, and bank 2 stands a wide channel
# east of them with its pins east toward the LDPC row units. Placed 30 um
# below the edge with two 10 um channels, the banks split the turbo tile's
# logic across them, and its nets crossed the columns on M5 to M7 at up to
# seven times their length in global routing (runs/fourth_pass.rst).
# place_macro moves a macro up onto its 0.048 um grid: at the core edge less
# 84 um the banks stood 24 nm above the core, so one grid step is kept free.
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set bank_x [expr {0.20 * $width}]
set bank_y [expr {$core_top - 84.0 - 0.048}]
place_sram u_cb_buffer/u_bank_0/u_macro $bank_x $bank_y R0
place_sram u_cb_buffer/u_bank_1/u_macro [expr {$bank_x + 16.72}] $bank_y MY
place_sram u_cb_buffer/u_bank_2/u_macro [expr {$bank_x + 2 * 16.72 + 2 * $channel}] $bank_y MY

# The channel between banks 1 and 2 is kept free of cells. Bank 1's pins
# leave through it to the south, and on run fifth_pass the placer had filled
# it with LDPC logic: its global routes used 9.5 to 10.7 M5 tracks a gcell
# against about 8.6 free, and the clock nets that the router moved out of it
# ran over and around the banks at up to five times their length
# (runs/sixth_pass.rst). Global placement ignores placement blockages (725
# cells stood in a blocked channel), so the rows across the channel are cut
# as at the notch.
lassign [lmap v [list [expr {$bank_x + 2 * 16.72}] $bank_y [expr {$bank_x + 2 * 16.72 + 2 * $channel}] $core_top] \
  {expr {round($v * $dbu)}}] channel_x1 channel_y1 channel_x2 channel_y2
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_y1 || [$box yMax] > $channel_y2 ||
      [$box xMin] >= $channel_x1 || [$box xMax] <= $channel_x2} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set count   [$row getSiteCount]
  set west_count [expr {($channel_x1 - $origin_x) / $spacing}]
  set east_index [expr {($channel_x2 - $origin_x + $spacing - 1) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_count $spacing
  odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_index * $spacing}] $origin_y $orient \
    HORIZONTAL [expr {$count - $east_index}] $spacing
  incr cut
}
puts "macros: $cut rows cut across the channel between banks 1 and 2"

# ============================================================================
# Polar masks and turbo ping-pong
# ============================================================================

# South, beside the register port and under the buffer columns
set south_y [expr {$margin + 4.0}]
set mask_x  [expr {0.20 * $width}]
place_sram u_polar/u_mask/u_macro $mask_x $south_y R0

set pingpong_x [expr {$mask_x + 33.25 + $channel}]
place_sram {u_turbo/g_pingpong\W+0\W+/u_pingpong/u_macro} $pingpong_x $south_y R0
place_sram {u_turbo/g_pingpong\W+1\W+/u_pingpong/u_macro} [expr {$pingpong_x + 8.36 + $channel}] $south_y R0

# ============================================================================
# Circular buffers
# ============================================================================

# East below the notch in two columns of two, pins west toward the rate
# matcher, clear of the ECO corridor. Half 0 is the west column.
set east_x [expr {$width - $margin - $corridor - 2.0 - 16.72}]
set west_x [expr {$east_x - 16.72 - $channel}]
set low_y  [expr {$margin + 6.0}]
set high_y [expr {$low_y + 42.0 + 2.0}]
place_sram u_rate_matcher/u_cbuf_0/u_macro $west_x $low_y  R0
place_sram u_rate_matcher/u_cbuf_1/u_macro $west_x $high_y R0
place_sram u_rate_matcher/u_cbuf_2/u_macro $east_x $low_y  R0
place_sram u_rate_matcher/u_cbuf_3/u_macro $east_x $high_y R0

# ============================================================================
# Checks
# ============================================================================

# The circular buffers must clear the notch keep-out
if {$high_y + 42.0 > $notch_y - $margin} {
  error "circular buffers reach the notch keep-out"
}

# Every macro lies inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}
