# ============================================================================
# move.tcl -- copy of a database with one instance shifted
# ============================================================================

read_db $::env(MOVE_ODB_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MOVE_MASTER)} {
    lassign [$inst getLocation] x y
    set site [[lindex [$block getRows] 0] getSite]
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    puts "moved [$inst getName] by one site"
    write_db $::env(MOVE_ODB_OUT)
    exit
  }
}
error "no instance of $::env(MOVE_MASTER)"
