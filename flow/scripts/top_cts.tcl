# ============================================================================
# top_cts.tcl : top clock branches scheduled, then repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
