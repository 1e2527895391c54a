# ============================================================================
# write_def.tcl -- DEF of the placed database for the layout picture
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
