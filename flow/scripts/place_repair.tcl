# ============================================================================
# place_repair.tcl : setup repair after detailed placement
# ============================================================================

# The stock flow repairs only slew and load at placement. Setup is repaired
# here, so the placed database is timed as it will enter clock tree synthesis.
estimate_parasitics -placement
if {![info exists ::env(PLACE_REPAIR_SETUP)] || $::env(PLACE_REPAIR_SETUP)} {
  repair_timing_helper -setup -skip_last_gasp
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
puts "place_repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement
