# ============================================================================
# staged_route.tcl : global route in steps, the clock nets first
# ============================================================================

# Routed together with the signal nets, the trunk loses its rule under the
# overflow left (GRT-0273) and the clock nets detour around the spine, so
# the routed tree no longer follows its plan: run top-32 clocked
# u_linkram/read_addr_q[10] at 800.0 ps at SS against about 540 ps planned.
# Here the clock nets are routed first, alone, on the trunk's layers and
# on their rules; then the signal nets, with the trunk's tracks held back;
# then both sets of guides are joined for the detailed router. Each step
# is a run of its own, since the router keeps its list of nets to route.
#
# STAGED_ROUTE_STEP = balance clock nets routed; the macros' clock gates
#                             brought to their targets again on those
#                             routes; 5_1_grt_balance.odb
#                     repair  slew and capacitance of 5_1_grt_balance.odb
#                             repaired with a margin; 5_1_grt_repair.odb
#                     clock   clock nets of 5_1_grt_repair.odb routed,
#                             guides to 5_1_grt_clock.guide
#                     signal  signal nets of 5_1_grt_repair.odb routed,
#                             guides to 5_1_grt_signal.guide
#                     merge   both guides on 5_1_grt_repair.odb into 5_1_grt.odb
# The router's incremental mode crashed here (a segmentation fault in
# global_route -end_incremental, in the access points' update), so a step
# that changes the netlist writes a database and the next one routes it
# again whole.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(STAGED_ROUTE_STEP)
switch $step {
  balance { load_design 4_cts.odb 4_cts.sdc }
  repair  { load_design 5_1_grt_balance.odb 5_1_grt_balance.sdc }
  clock   { load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc }
  signal  { load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc }
  merge   { load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc }
  default { error "staged_route: STAGED_ROUTE_STEP is balance, clock, repair, signal or merge, not $step" }
}
source_step_tcl PRE GLOBAL_ROUTE

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set clock_guide  $::env(RESULTS_DIR)/5_1_grt_clock.guide
set signal_guide $::env(RESULTS_DIR)/5_1_grt_signal.guide
set clock_layers $::env(CLOCK_TRUNK_ACROSS)-$::env(CLOCK_TRUNK_ALONG)
set ::clock_guide  $clock_guide
set ::clock_layers $clock_layers

# Clock nets by their type, as the trunk and the tree builder mark them;
# signal nets are every other net that the router takes. The ring clock
# has a trunk of its own; the nets from its taps to the partitions' pins
# run up the side channels, where the clock layers have no room, and go
# with the signal nets.
proc nets_of {kind} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK" && ![string match clknet_ring_clk_tap_* [$net getName]]}]
    if {$clock == ($kind eq "clock")} {
      lappend nets $net
    }
  }
  return $nets
}

# Overflow markers in a congestion report; no file is no overflow
proc overflow_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Core clock arrival at SS at the trunk's taps and the register groups
proc report_taps {} {
  foreach pattern {clkbuf_core_clk_tap_* clkbuf_core_clk_registers_* clkbuf_core_clk_gated_* clkbuf_core_clk_macros_*} {
    foreach inst [get_cells $pattern] {
      set pin [get_pins [get_full_name $inst]/Y]
      puts [format "staged_route: %-40s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
}

# Legalization as after placement, where repair buffers over a bank may
# lie up to 43 um from the nearest row
proc legalize {} {
  set args {}
  if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    set args $::env(DETAIL_PLACEMENT_ARGS)
  }
  detailed_placement {*}$args
}

# Instances that legalization must leave where they are: every one but
# those named, so that the routes already made keep their pins. Returns
# the instances whose status was changed, for unlock.
proc lock_all_but {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Route the clock nets alone on the trunk's layers, and stop on any
# overflow: the router drops a net's rule only under overflow, so none
# left means every rule was kept.
proc route_clock_nets {} {
  file delete -force $::env(REPORTS_DIR)/congestion_clock.rpt
  pin_access
  set nets [nets_of clock]
  foreach net $nets {
    grt::add_net_to_route $net
  }
  puts "staged_route: [llength $nets] clock nets on $::clock_layers"
  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(STAGED_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
  set markers [overflow_markers $::env(REPORTS_DIR)/congestion_clock.rpt]
  if {$markers} {
    error "staged_route: the clock nets alone leave $markers overflow markers"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Route the signal nets, with the clock guides' ruled boxes held back
proc route_signal_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_guide $::clock_guide
  # The ruled nets' boxes on the trunk's layers lose STAGED_ROUTE_HOLD of
  # their capacity to the signal nets. Their pin stacks on the lower
  # layers are left as they are.
  set ruled {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set ruled [$net getName] 1
    }
  }
  set trunk_layers [list $::env(CLOCK_TRUNK_ACROSS) $::env(CLOCK_TRUNK_ALONG)]
  # Boxes over a macro or a partition are left alone: where the blocks'
  # obstructions leave less than the share, the router's capacity wraps
  # round to 65,530 tracks (GRT-0113), ten cells in a first trial, and
  # ten again with those boxes left alone, for a cause not found.
  # STAGED_ROUTE_HOLD is therefore 0, and the detailed router keeps the
  # signal nets off the trunk's wires.
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set held 0
  set skipped 0
  if {$::env(STAGED_ROUTE_HOLD) > 0} {
    if {![file exists $clock_guide]} {
      error "staged_route: no $clock_guide"
    }
    set handle [open $clock_guide]
  } else {
    set handle [open /dev/null]
  }
  set name ""
  while {[gets $handle line] >= 0} {
    if {$line eq "(" || $line eq ")"} {
      continue
    }
    if {[llength $line] == 1} {
      set name $line
      continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$::env(STAGED_ROUTE_HOLD) <= 0 || ![dict exists $ruled $name] || $layer ni $trunk_layers} {
      continue
    }
    set over 0
    foreach box $blocks {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        set over 1
        break
      }
    }
    if {$over} {
      incr skipped
      continue
    }
    set_global_routing_region_adjustment \
      [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
      -layer $layer -adjustment $::env(STAGED_ROUTE_HOLD)
    incr held
  }
  close $handle
  puts "staged_route: $held boxes of [dict size $ruled] ruled nets held back by $::env(STAGED_ROUTE_HOLD), $skipped over blocks left"
  if {!$held && $::env(STAGED_ROUTE_HOLD) > 0} {
    error "staged_route: no box of a ruled net in $clock_guide"
  }
  pin_access
  set nets [nets_of signal]
  foreach net $nets {
    grt::add_net_to_route $net
  }
  puts "staged_route: [llength $nets] signal nets"
  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(STAGED_ROUTE_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route.rpt
  puts "staged_route: [overflow_markers $::env(REPORTS_DIR)/congestion_route.rpt] overflow markers left"
}

# Timing with the signal nets on their routes
proc estimate_on_signal_routes {} {
  # Timing with the signal nets on their routes. The clock nets have no
  # route in this run, and the estimate from routes leaves them without
  # wires, so they are estimated again on the trunk's layers at the
  # default width, the trunk on its rule.
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  source $::env(FLOW_SCRIPTS)/clock_trunk_rc.tcl
  set tech [ord::get_db_tech]
  lassign [est::dblayer_wire_rc [$tech findLayer $::env(CLOCK_TRUNK_ACROSS)]] across_res across_cap
  lassign [est::dblayer_wire_rc [$tech findLayer $::env(CLOCK_TRUNK_ALONG)]] along_res along_cap
  set_wire_rc -clock \
    -h_resistance [expr {$across_res * 1e-9}] -h_capacitance [expr {$across_cap * 1e9}] \
    -v_resistance [expr {$along_res * 1e-9}] -v_capacitance [expr {$along_cap * 1e9}]
  set missed 0
  foreach net [nets_of clock] {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      incr missed
      continue
    }
    est::estimate_parasitic_net $sta_net
  }
  if {$missed} {
    error "staged_route: $missed clock nets not found by the timer"
  }
  puts "staged_route: [estimate_trunk_parasitics] trunk nets on their rule"
}

# The macros' clock gates and their targets on the current estimate: the
# partitions' mean sink arrival plus MACRO_OFFSET_PS
proc macro_targets {} {
  set ::clock_taps_procedures_only 1
  source $::env(FLOW_SCRIPTS)/clock_taps.tcl
  lassign [find_points] partition_points register_points macro_points
  set port_tree [string trim [read [open $::env(PORT_CLOCK_TREE)]]]
  set sinks_target [expr {[mean [dict values [measure $partition_points slow]]] + $port_tree}]
  puts [format "staged_route: partitions' mean sink arrival on the clock routes %.1f ps (pins plus %.1f ps)" \
    $sinks_target $port_tree]
  return [list $macro_points [targets $macro_points [expr {$sinks_target + $::env(MACRO_OFFSET_PS)}]]]
}

# Clock nets go on the trunk's layers. Allowed on M5, whose wires have
# three times the resistance of the trunk's at its width, the register
# feeds took up to 100 ps more than planned; on M4, the macros' feed and
# tap took 442.5 ps at SS (run top-30).
set_routing_layers -clock $clock_layers

switch $step {
  balance {
    route_clock_nets
    report_taps

    # The macros' clock gates were brought to their targets on the
    # placement's estimate (clock_taps.tcl). On the routed clock nets the
    # partition pins and the gates move apart, and in run top-40 26 of the
    # 48 macro clock pins ended more than 20 ps off plan. The gates are
    # brought to their targets again here on the clock routes. Delay cells
    # are added or taken out ahead of a gate only, and they alone are
    # legalized. Their nets, a few um each, are estimated from placement
    # while the rest keep their routes; the clock step then routes every
    # clock net again.
    lassign [macro_targets] macro_points targets
    set ::delay_serial 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkbuf_core_clk_delay_([0-9]+)$} [$inst getName] -> serial]} {
        set ::delay_serial [expr {max($::delay_serial, $serial)}]
      }
    }
    proc refresh_timing {} {
      set movable {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_core_clk_delay_* [$inst getName]]} {
          dict set movable [$inst getName] 1
        }
      }
      set locked [lock_all_but $movable]
      legalize
      unlock $locked
      estimate_parasitics -global_routing
      foreach name [dict keys $movable] {
        est::estimate_parasitic_net [get_nets [regsub {^clkbuf_} $name clknet_]]
      }
      sta::delays_invalid
      sta::worst_slack_cmd max
    }
    set before $::delay_count
    balance $macro_points $targets
    puts "staged_route: [expr {$::delay_count - $before}] delay cells added ahead of the macros' gates (net)"
    report_points $macro_points $targets
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_balance.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_balance.sdc
  }
  clock {
    route_clock_nets
    write_guides $clock_guide
    report_taps
    lassign [macro_targets] macro_points targets
    report_points $macro_points $targets
  }
  repair {
    # Slew and capacitance are repaired with a margin, since the resize
    # step after placement repaired them without one and in run top-40
    # 1,493 pins ended over the slew limit at SS once routed and
    # extracted. The repair reads the placement's estimate: on the global
    # routes, repair_design crashed the router with the signal nets alone
    # routed (a segmentation fault in GlobalRouter::addDirtyNet, from its
    # update of the routes it changed), and with every net routed it
    # updated the routes after each buffer and had reached 64,000 of
    # 120,168 nets after 23 minutes. The clock nets are routed after this
    # step, so that a resized register or a moved clock pin finds its
    # route.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    puts "staged_route: before repair slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
    repair_design -slew_margin $::env(STAGED_ROUTE_SLEW_MARGIN) -cap_margin $::env(STAGED_ROUTE_CAP_MARGIN) -verbose
    legalize
    estimate_parasitics -placement
    puts "staged_route: after repair slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repair.sdc
  }
  clock {
    route_clock_nets
    write_guides $clock_guide
    report_taps
    lassign [macro_targets] macro_points targets
    report_points $macro_points $targets
  }
  repair {
    # Every net is routed here, the clock nets too, only for the estimate:
    # with the signal nets alone, repair_design's update of the routes it
    # changes crashed the router (a segmentation fault in
    # GlobalRouter::addDirtyNet). The clock step routes the clock nets
    # again after this step, alone and on their rules.
    pin_access
    set nets [concat [nets_of signal] [nets_of clock]]
    foreach net $nets {
      grt::add_net_to_route $net
    }
    puts "staged_route: [llength $nets] nets for the repair's estimate"
    global_route -allow_congestion -verbose \
      -congestion_iterations $::env(STAGED_ROUTE_ITERATIONS) \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

    # Slew and capacitance are repaired on the signal routes, with a
    # margin, since the resize step after placement repaired them on the
    # placement's estimate and in run top-40 1,493 pins ended over the
    # slew limit at SS once routed and extracted. The clock nets are
    # routed after this step, so that a resized register or a moved clock
    # pin finds its route; the signal step routes every signal net again.
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    puts "staged_route: before repair slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
    repair_design -slew_margin $::env(STAGED_ROUTE_SLEW_MARGIN) -cap_margin $::env(STAGED_ROUTE_CAP_MARGIN) -verbose
    legalize
    puts "staged_route: after repair, before routing again, slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repair.sdc
  }
  signal {
    if {![file exists $clock_guide]} {
      error "staged_route: no $clock_guide"
    }
    route_signal_nets
    write_guides $signal_guide
    estimate_on_signal_routes
    puts "staged_route: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count] violations"
    report_taps
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
  }
  merge {
    foreach file [list $clock_guide $signal_guide] {
      if {![file exists $file]} {
        error "staged_route: no $file"
      }
    }
    # A wrapped capacity hides overflow, so the signal route is refused
    set handle [open $::env(LOG_DIR)/5_1_grt_signal.log]
    set wrapped [regexp -all -line {GRT-011[34]\]} [read $handle]]
    close $handle
    if {$wrapped} {
      error "staged_route: $wrapped routing cells of the signal route wrapped round (GRT-0113, GRT-0114)"
    }
    exec cat $clock_guide $signal_guide > $::env(RESULTS_DIR)/route.guide
    read_guides $::env(RESULTS_DIR)/route.guide
    if {![grt::have_routes]} {
      error "staged_route: no routes after reading the guides"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
  }
  default {
    error "staged_route: STAGED_ROUTE_STEP is balance, clock, repair, signal or merge, not $step"
  }
}
