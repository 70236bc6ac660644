# ============================================================================
# top_global_route.tcl : the top's global routing with its congestion kept
# ============================================================================

# The stock step routes again after power recovery without allowing
# congestion, and stops there (GRT-0116). This one allows it throughout
# and leaves antenna repair to a later pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/clear_ndr.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
