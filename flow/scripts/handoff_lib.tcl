# ============================================================================
# handoff_lib.tcl : a level's timing model, one corner a session
# ============================================================================

# With several corners loaded, the fast model took the slow corner's
# clock-to-output, so each corner gets a session of its own.
set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_VIEWS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/6_final_$corner.spef
read_sdc $::env(HANDOFF_WORK)/${design}_model.sdc

# ----------------------------------------------------------------------------
# core_clk tree depth at SS
# ----------------------------------------------------------------------------
if {$corner eq "slow" && [info exists ::env(HANDOFF_ABSTRACT)]} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set depth [open $views/${design}_core_clk.txt w]
  puts $depth [format %.1f [expr {$total / $count}]]
  close $depth
  puts [format "handoff_lib: core_clk pin to %d sinks, mean %.1f ps" $count [expr {$total / $count}]]
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Clock latency is the parent's to balance, so the model starts at the pin,
# and the parent derates the model's arcs itself.
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "handoff_lib: $views/${design}_$corner.lib written"

# ----------------------------------------------------------------------------
# Abstract LEF, once, in the slow session
# ----------------------------------------------------------------------------

# Every routing layer is blocked over the whole outline, so the parent
# routes over the block only above MAX_ROUTING_LAYER.
if {$corner eq "slow" && [info exists ::env(HANDOFF_ABSTRACT)]} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set top_layer [string range $::env(MAX_ROUTING_LAYER) 1 end]
  for {set level 1} {$level <= $top_layer} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $views/$design.lef
  puts "handoff_lib: $views/$design.lef written, M1 to M$top_layer blocked"
}
