# ============================================================================
# clear_ndr.tcl : clock nets back to the default rule before global routing
# ============================================================================

# Under congestion the global router drops the tree's non-default rules one
# net a round, each round with its full set of extra iterations. They are
# dropped here at once instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clear_ndr: $cleared nets back to the default rule"
