# ============================================================================
# unit_timing.tcl -- worst paths of one synthesised unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# No placement, so no wires: the figures are the logic alone at the slow
# corner, which placement lengthens by buffers and wire
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1

# Worst slack by start and end register group
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $::env(UNIT_SLACK) -group_path_count 100000 -endpoint_path_count 1] {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  foreach side {start end} {
    regsub {(\$_[A-Z0-9_]+)?(/[A-Z]+)?$} [set $side] {} $side
    regsub -all {\[[0-9]+\]} [set $side] {[*]} $side
  }
  set key "$start -> $end"
  dict incr count $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "unit_timing: endpoints under $::env(UNIT_SLACK) ps by start and end group (worst slack, endpoints)"
foreach key [lsort -command {apply {{a b} {
  upvar 1 worst worst
  expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
}}} [dict keys $worst]] {
  puts [format "unit_timing: %8.1f %6d  %s" [dict get $worst $key] [dict get $count $key] $key]
}
