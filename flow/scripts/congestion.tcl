# ============================================================================
# congestion.tcl : global-route overflow of the placed database
# ============================================================================

# A quick judgement of a placement: the router runs without extra
# iterations and with congestion allowed, and reports the overflow by layer
# and the worst tiles.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

pin_access
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt
