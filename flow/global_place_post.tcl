# ============================================================================
# global_place_post.tcl -- notch clean-up and scan stitching
# ============================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir notch_cleanup.tcl]
source [file join $flow_dir scan_stitch.tcl]
