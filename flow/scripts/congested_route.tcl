# ============================================================================
# congested_route.tcl : global route that keeps its overflow
# ============================================================================

# The stock step stops on overflow (GRT-0116), and its incremental routes
# after repair refuse congestion. This one routes once with congestion
# allowed and no repair, so that a top that cannot route clean still
# reaches a detailed route and a layout, which is then not signed off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# Under overflow the router drops the trunk's rule too, one net a round,
# each round with its full set of extra iterations (GRT-0273). It is
# dropped here at once, so the trunk's delay is no longer the planned one.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Clock nets go on M5 and up, where the estimate before routing puts them
# (set_rc.tcl). Allowed on M4 and without the trunk's rule, the macros'
# feed and tap took 442.5 ps at SS in run top-30, and the macros' clock
# came about 200 ps after the write registers' instead of 80 ps before.
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

pin_access
global_route -allow_congestion -verbose \
  -congestion_iterations $::env(CONGESTED_ROUTE_ITERATIONS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
