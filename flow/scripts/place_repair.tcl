# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# The stock flow repairs only slew and load at placement. Setup is repaired
# here, so the placed database is timed as it will enter clock tree synthesis.
estimate_parasitics -placement
set repair_args {}
if {[info exists ::env(PLACE_REPAIR_ITERATIONS)]} {
  lappend repair_args -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
}
repair_timing_helper -setup -skip_last_gasp {*}$repair_args

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
puts "place_repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement
