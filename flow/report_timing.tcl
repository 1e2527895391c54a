# ============================================================================
# report_timing.tcl -- slow-corner paths of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Summary
# ============================================================================

report_wns
report_tns
report_worst_slack -min
report_design_area

# ============================================================================
# Paths
# ============================================================================

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
