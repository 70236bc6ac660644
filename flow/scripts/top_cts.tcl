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
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
rename estimate_parasitics {}
rename estimate_every_parasitic estimate_parasitics
