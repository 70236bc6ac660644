# ============================================================================
# clock_trunk_rc.tcl : trunk nets estimated on their own layers
# ============================================================================

# The placement estimate gives every clock net M5 at its default width
# (set_rc.tcl). The trunk's nets are routed on M6 across and M7 up and down
# at twice the width, which halves their resistance, so after each full
# estimate they are estimated again on those layers.

# Clock wires at the trunk's values
proc trunk_wire_rc {} {
  set tech [ord::get_db_tech]

  # ohm/m and F/m to kohm/um and fF/um
  lassign [est::dblayer_wire_rc [$tech findLayer $::env(CLOCK_TRUNK_ACROSS)]] across_res across_cap
  lassign [est::dblayer_wire_rc [$tech findLayer $::env(CLOCK_TRUNK_ALONG)]] along_res along_cap
  set width_ratio $::env(CLOCK_TRUNK_WIDTH)
  set_wire_rc -clock \
    -h_resistance [expr {$across_res * 1e-9 / $width_ratio}] -h_capacitance [expr {$across_cap * 1e9}] \
    -v_resistance [expr {$along_res * 1e-9 / $width_ratio}] -v_capacitance [expr {$along_cap * 1e9}]
}

proc trunk_nets {} {
  set block [ord::get_db_block]
  set rule  [$block findNonDefaultRule $::env(CLOCK_TRUNK_RULE)]
  if {$rule eq "NULL"} {
    error "clock_trunk_rc: no rule $::env(CLOCK_TRUNK_RULE) on the trunk"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      lappend nets $net
    }
  }
  return $nets
}

proc estimate_trunk_parasitics {} {
  trunk_wire_rc
  set nets [trunk_nets]
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }

  # The timer does not see a single net's new estimate by itself. Nets that
  # repair touches later are estimated with the default again.
  sta::delays_invalid
  source $::env(SET_RC_TCL)
  return [llength $nets]
}
