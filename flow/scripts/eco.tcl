# ============================================================================
# eco.tcl : last timing and load repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The committed SDC is read again on the built tree, as at sign-off, so
# that the port budgets count from the routed tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair may use the kit's hold buffers, as in cts_repair.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

set block        [ord::get_db_block]
set corners      $::env(CORNERS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set rounds       $::env(ECO_ROUNDS)
set input        $::env(RESULTS_DIR)/5_3_fillcell.odb
set output       $::env(RESULTS_DIR)/5_4_eco.odb
set scratch      $::env(OBJECTS_DIR)/eco
set start        [clock seconds]
file mkdir $scratch
file delete $output

# ----------------------------------------------------------------------------
# Parasitics and state
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction is read into
# every corner.
proc read_parasitics {name odb} {
  set spef $::scratch/$name.spef
  file delete $spef
  set ::env(ECO_EXTRACT_DB)   $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  log_cmd exec [info nameofexecutable] -exit -no_init -no_splash -threads [ord::thread_count] \
    $::env(FLOW_SCRIPTS)/eco_extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: extraction wrote no $spef"
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Endpoints under a margin at one corner, and their shortfall summed in ps
proc under_margin {corner delay margin} {
  set count 0
  set shortfall 0.0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < $margin} {
      incr count
      set shortfall [expr {$shortfall + $margin - $slack}]
    }
  }
  list $count $shortfall
}

# What is left to fix: at each corner the worst slack, the endpoints under
# the margin and their summed shortfall, then the electrical violations.
# A round converges when the shortfall over both corners or the electrical
# count falls, since the worst endpoint alone moves by a few ps with any
# reroute.
proc measure {} {
  set state [dict create shortfall 0.0]
  foreach corner $::corners {
    dict set state $corner setup [sta::worst_slack -corner $corner -max]
    dict set state $corner hold [sta::worst_slack -corner $corner -min]
    lassign [under_margin $corner max $::setup_margin] count shortfall
    dict set state $corner setup_ends $count
    dict set state $corner setup_shortfall $shortfall
    dict set state shortfall [expr {[dict get $state shortfall] + $shortfall}]
    lassign [under_margin $corner min $::hold_margin] count shortfall
    dict set state $corner hold_ends $count
    dict set state $corner hold_shortfall $shortfall
    dict set state shortfall [expr {[dict get $state shortfall] + $shortfall}]
  }
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  # The fanout count crashes in CheckFanouts until a fanout report has run
  report_check_types -max_fanout -violators > $::scratch/fanout.rpt
  dict set state fanout [sta::max_fanout_violation_count]
  dict set state electrical [expr {[dict get $state slew] + [dict get $state capacitance] \
    + [dict get $state fanout]}]
  return $state
}

proc report_state {when state} {
  foreach corner $::corners {
    puts [format "eco: %-7s %-4s  setup %6.1f ps, %3d under %s ps (%.1f ps short)   hold %6.1f ps, %3d under %s ps (%.1f ps short)" \
      $when $corner \
      [dict get $state $corner setup] [dict get $state $corner setup_ends] $::setup_margin \
      [dict get $state $corner setup_shortfall] \
      [dict get $state $corner hold] [dict get $state $corner hold_ends] $::hold_margin \
      [dict get $state $corner hold_shortfall]]
  }
  puts [format "eco: %-7s slew %d, capacitance %d, fanout %d violations" $when \
    [dict get $state slew] [dict get $state capacitance] [dict get $state fanout]]
}

proc clean {state} {
  expr {[dict get $state shortfall] == 0.0 && [dict get $state electrical] == 0}
}

# ----------------------------------------------------------------------------
# Cells, nets and routing
# ----------------------------------------------------------------------------

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# Each signal net's pins with their cells' masters and places, to find the
# nets whose pins changed or moved
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend signature [$bterm getName]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Each gcell grid pattern as origin, count and step
proc grid_patterns {grid} {
  set patterns {}
  foreach axis {X Y} {
    set lines [$grid getGrid$axis]
    lappend patterns [list [lindex $lines 0] [llength $lines] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
  }
  return $patterns
}

proc set_grid {grid patterns} {
  $grid resetGrid
  lassign $patterns x y
  $grid addGridPatternX {*}$x
  $grid addGridPatternY {*}$y
}

# The router holds each batch of its workers, a share of the whole block,
# until the batch ends. On the global router's gcells (0.57 um) its first
# pass took over 12 GB on the partition, so it is given gcells of twice the
# step (8.7 GB at most in this session), and the global router's grid is
# put back after it.
#
# The router can also stop with DRT-1231 on a pin of a net that was not
# touched, next to a moved cell. That net's wires are destroyed too and the
# router runs again.
proc route_changes {} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  set grid [$::block getGCellGrid]
  set global [grid_patterns $grid]
  set coarse {}
  foreach pattern $global {
    lassign $pattern origin count step
    lappend coarse [list $origin [expr {($count + 1) / 2}] [expr {2 * $step}]]
  }

  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set_grid $grid $coarse
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    set_grid $grid $global
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error $message
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: DRT-1231 on $pin, net [$net getName] is routed again"
      destroy_wire $net
    }
  }
  error "eco: the router stopped with DRT-1231 three times"
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

read_parasitics input $input
set before [measure]
report_state before $before

set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
  error "eco: 5_3_fillcell.odb holds no router violation markers"
}
puts "eco: before detailed-route violations [$category getMarkerCount]"

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

if {[clean $before] || $rounds == 0} {
  if {[clean $before]} {
    puts "eco: nothing to fix, 5_3_fillcell.odb passes through unchanged"
  } else {
    puts "eco: ECO_ROUNDS is 0, 5_3_fillcell.odb passes through unchanged"
  }
  file copy -force $input $output
  puts "eco: [expr {[clock seconds] - $start}] s"

} else {

  # --------------------------------------------------------------------------
  # Repair rounds
  # --------------------------------------------------------------------------

  set state $before
  for {set round 1} {$round <= $rounds && ![clean $state]} {incr round} {
    puts "eco: round $round"
    remove_fillers
    set cells_before [cell_places]
    set pins_before [net_pins]

    # Once repair_timing has made the routed wires the source, repair_design
    # builds its trees from global routes, and the routes read back from the
    # guides miss pins (RSZ-0074). It runs only where loads fail.
    global_route -start_incremental
    if {[dict get $state electrical]} {
      log_cmd repair_design
    }

    # Setup repair only resizes, swaps threshold voltage and swaps pins. Its
    # buffering and buffer removal build trees from the same global routes,
    # and stopped with RSZ-0074 or crashed in stitchTrees.
    log_cmd repair_timing -setup -setup_margin $setup_margin \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal

    # Hold repair only keeps setup from going negative. Given the setup
    # margin too, it buffered 16 of 164 endpoints and gave up (RSZ-0064),
    # since few of those paths had that margin to spare.
    log_cmd repair_timing -hold -setup_margin 0 -hold_margin $hold_margin

    # Only new and resized cells may move
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
          && [dict get $cells_before $name] eq "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set cells_after [cell_places]
    set added 0
    set changed 0
    dict for {name place} $cells_after {
      if {![dict exists $cells_before $name]} {
        incr added
      } elseif {[dict get $cells_before $name] ne $place} {
        incr changed
      }
    }
    set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]

    # Reroute the nets whose pins changed or moved
    set pins_after [net_pins]
    set nets {}
    dict for {name signature} $pins_after {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
        lappend nets $name
      }
    }
    puts "eco: round $round added $added cells, resized or moved $changed, removed $removed,\
      [llength $nets] nets to route"
    if {$nets eq ""} {
      error "eco: round $round changed nothing, and violations remain"
    }
    foreach name $nets {
      destroy_wire [$block findNet $name]
    }
    log_cmd global_route -end_incremental
    route_changes

    # Antennas, fill
    set antenna_rounds 0
    while {[repair_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      route_changes
      incr antenna_rounds
    }
    set antennas [check_antennas]
    if {$antennas} {
      error "eco: round $round left $antennas antenna violations"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    set violations [drt::detailed_route_num_drvs]
    puts "eco: round $round detailed-route violations $violations"
    if {$violations > 0} {
      error "eco: round $round ended routing with $violations violations"
    }
    if {![design_is_routed -verbose]} {
      error "eco: round $round left nets unrouted"
    }

    # Time the round on its own extraction
    write_db $scratch/round$round.odb
    read_parasitics round$round $scratch/round$round.odb
    set previous $state
    set state [measure]
    report_state "round $round" $state
    if {![clean $state] && [dict get $state shortfall] >= [dict get $previous shortfall]
        && [dict get $state electrical] >= [dict get $previous electrical]} {
      error [format "eco: round %d did not converge, %.1f ps short (%.1f ps before), %d electrical violations" \
        $round [dict get $state shortfall] [dict get $previous shortfall] [dict get $state electrical]]
    }
  }

  if {![clean $state]} {
    error "eco: violations remain after round $rounds of $rounds"
  }

  # --------------------------------------------------------------------------
  # After
  # --------------------------------------------------------------------------

  report_state before $before
  report_state after $state
  puts "eco: after detailed-route violations $violations"
  log_cmd write_db $output
  puts "eco: [expr {[clock seconds] - $start}] s"
}
