# ============================================================================
# abstract.tcl : partition views for the top, one corner a session
# ============================================================================

# ABSTRACT_STAGE names the database (6_final) and ABSTRACT_CORNER the
# corner (slow or fast). The LEF is written with the slow view. Each view
# gets a session of its own, since with both corners loaded the fast view
# takes the slow clock-to-output.

set stage  $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set output $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_DIR)]} {
  set output $::env(ABSTRACT_DIR)
}
set lib_key [string toupper $corner]_LIB_FILES

source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env($lib_key) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# After the tree the views are timed on it, and a routed partition on its
# extracted wires
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Clock latency is the top's to balance, so the model starts at the pin.
# The SDC leaves the clock ports without a driving cell in this session,
# and the top derates the model's arcs itself.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $output/$::env(DESIGN_NAME)_$corner.lib

# ----------------------------------------------------------------------------
# core_clk tree depth for the top's schedule, at SS
# ----------------------------------------------------------------------------
if {$corner eq "slow" && ![string match 3_* $stage]} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set depth [open $output/$::env(DESIGN_NAME)_core_clk.txt w]
  puts $depth [format %.1f [expr {$total / $count}]]
  close $depth
  puts [format "abstract: core_clk pin to %d sinks, mean %.1f ps" $count [expr {$total / $count}]]
}

# ----------------------------------------------------------------------------
# LEF, once, with the slow view
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  # The M6 bands are routing blockages for the partition's own router only.
  # The view blocks every routing layer whole, except M6 in the bands, which
  # the top may use.
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set m6    [$tech findLayer M6]

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  set bands [lsort -integer -index 0 $bands]

  set top_layer [string range $::env(MAX_ROUTING_LAYER) 1 end]
  for {set level 1} {$level <= $top_layer} {incr level} {
    if {$level != 6} {
      odb::dbObstruction_create $block [$tech findLayer M$level] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  set bottom [$die yMin]
  foreach band $bands {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [lindex $band 0]
    set bottom [lindex $band 1]
  }
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]

  write_abstract_lef $output/$::env(DESIGN_NAME).lef
  puts "abstract: [llength $bands] M6 bands left open to the top"
}
