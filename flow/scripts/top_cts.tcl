# ============================================================================
# top_cts.tcl : core_clk taps brought to their targets, then repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
source $::env(FLOW_SCRIPTS)/clock_trunk_rc.tcl
source $::env(FLOW_SCRIPTS)/clock_taps.tcl

# cts_repair.tcl estimates every net afresh, which would put the trunk back
# on the default clock wire. Each of its estimates is followed by the
# trunk's own while it runs.
rename estimate_parasitics estimate_every_parasitic
proc estimate_parasitics {args} {
  estimate_every_parasitic {*}$args
  estimate_trunk_parasitics
}

# MAC inputs run from the die pin to the partition pin across the 2 um
# edge gap, which has no rows. Their hold buffers are legalized in the
# nearest rows, the channels beside the partitions, up to 75 um away.
rename detailed_placement detailed_placement_nearby
proc detailed_placement {args} {
  if {![llength $args]} {
    set args [list -max_displacement $::env(TOP_CTS_MAX_DISPLACEMENT)]
  }
  detailed_placement_nearby {*}$args
}

# Setup is repaired on the tree in bounded passes, before hold repair in
# cts_repair.tcl, whose own setup repair (CTS_REPAIR_SETUP) is unbounded
# and stays off here.
if {[info exists ::env(TOP_CTS_SETUP_PASSES)] && $::env(TOP_CTS_SETUP_PASSES) > 0} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -max_passes $::env(TOP_CTS_SETUP_PASSES)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
rename estimate_parasitics {}
rename estimate_every_parasitic estimate_parasitics
rename detailed_placement {}
rename detailed_placement_nearby detailed_placement
