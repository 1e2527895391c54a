# ============================================================================
# handoff.tcl -- one hand-off view of one revision
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

set view     $::env(HANDOFF_VIEW)
set odb_file $::env(HANDOFF_ODB)
set out_dir  $::env(HANDOFF_OUT)
set spef     [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]

# Views and the library corner that each is read at
set corners {slow SS typ TT fast FF func SS shift SS lef SS}
if {![dict exists $corners $view]} {
  error "handoff: unknown view $view"
}
set corner [dict get $corners $view]

# ============================================================================
# Libraries and layout
# ============================================================================

# The SRAMs have a typical view only, which serves every corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $path
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $odb_file
set block [ord::get_db_block]

# ============================================================================
# Abstract
# ============================================================================

# The notch carries routing obstructions in the layout, which would close
# it to the mapper at the top. They are dropped in this session only.
if {$view eq "lef"} {
  source $project_dir/flow/lib.tcl
  lassign [notch_box] notch_x1 notch_y1 notch_x2 notch_y2
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $notch_x1 && [$box yMin] >= $notch_y1} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out_dir/channel_encoder.lef
  exit
}

# ============================================================================
# Constraints
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {$spef ne ""} {
  read_spef $spef
}
set ::clock_tree_built 1

# The SDC of each mode is written as read, with its reference pins resolved
if {$view in {func shift}} {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out_dir/channel_encoder_$view.sdc
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# write_timing_model counts the port's driving cell into every arc, so the
# functional SDC is read without it
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name channel_encoder_$view -cell_name channel_encoder \
  $out_dir/channel_encoder_$view.lib
