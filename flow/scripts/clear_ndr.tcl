# ============================================================================
# clear_ndr.tcl : clock nets back to the default rule before global routing
# ============================================================================

# Under congestion the global router drops the tree's non-default rules one
# net a round, each round with its full set of extra iterations. They are
# dropped here at once instead, except on the clock trunk, whose delay is
# planned on its rule (clock_trunk_rc.tcl). The trunk's taps drive the
# partitions' clock pins over a few microns, where the pins leave no room
# for the rule: with the clock nets routed alone, the router dropped it on
# the taps of u_port4 to u_port7 and on no other net (run top-33).
set trunk_rule [[ord::get_db_block] findNonDefaultRule $::env(CLOCK_TRUNK_RULE)]
set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {$rule eq $trunk_rule && ![string match clknet_*_clk_tap_* [$net getName]]} {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clear_ndr: $cleared nets back to the default rule, $kept trunk nets kept on $::env(CLOCK_TRUNK_RULE)"
