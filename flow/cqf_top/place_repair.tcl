# ============================================================================
# place_repair.tcl : the top's setup repair after detailed placement
# ============================================================================

# As flow/scripts/place_repair.tcl, the partition's, with the repair
# bounded in passes. A script of its own keeps the partition's placement
# inputs as they were when its signed-off layout was built.

# The stock flow repairs only slew and load at placement. Setup is repaired
# here, so the placed database is timed as it will enter clock tree synthesis.
estimate_parasitics -placement
# SETUP_REPAIR_PASSES bounds the repair where thousands of endpoints fail.
set passes {}
if {[info exists ::env(SETUP_REPAIR_PASSES)]} {
  set passes [list -max_passes $::env(SETUP_REPAIR_PASSES)]
}
if {![info exists ::env(PLACE_REPAIR_SETUP)] || $::env(PLACE_REPAIR_SETUP)} {
  repair_timing_helper -setup -skip_last_gasp {*}$passes
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
puts "place_repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement
