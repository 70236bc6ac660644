# ============================================================================
# route_margin.tcl : setup margin for the repair after global routing
# ============================================================================

if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
  puts "route_margin: repair after global routing aims for $::env(ROUTE_SETUP_MARGIN) ps of setup slack"
}
