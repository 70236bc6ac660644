# ============================================================================
# handoff_sdc.tcl : one mode's constraints, written to stand alone
# ============================================================================

set design  $::env(DESIGN_NAME)
set mode    $::env(HANDOFF_MODE)
set views   $::env(HANDOFF_VIEWS)
set work    $::env(HANDOFF_WORK)
set corners {slow typical fast}

# ----------------------------------------------------------------------------
# Routed layout at every corner
# ----------------------------------------------------------------------------

# With all three corners loaded, at_mean_arrival chooses each clock's
# reference register once for every corner, so one file serves a mode.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read once without -corner, the SPEF left the typical and fast clock
# arrivals 2 to 4 ps early.
foreach corner $corners {
  read_spef -corner $corner $views/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------

# Sign-off holds scan_en at 0 in functional mode, and gives the clock ports
# their driving cell. The flow's settings for either must not leak in.
unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(ABSTRACT_CORNER)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_DIR)/$mode.sdc

set written $work/${design}_$mode.written.sdc
write_sdc -no_timestamp $written

# Worst and total negative slack at each corner, for the hand-off check to
# compare with the written file's
set slack [open $work/${design}_$mode.slack w]
foreach corner $corners {
  foreach side {max min} {
    puts $slack [format "%s %s %.3f %.3f" $corner $side \
      [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $slack

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# commands FILE: the commands of a written SDC, continuation lines joined
proc commands {path} {
  set stream [open $path]
  set found {}
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line "\n"
    if {[string index $line end] ne "\\"} {
      lappend found $command
      set command ""
    }
  }
  close $stream
  return $found
}

set source [file join flow $design $mode.sdc]
set view [open $views/$mode.sdc w]
puts $view "# $design $mode mode: $source as sign-off reads it on 6_final.odb,"
puts $view "# written by flow/scripts/handoff_sdc.tcl. Times in ps, capacitance in fF."
puts $view "set_units -time ps -capacitance fF"
foreach command [commands $written] {
  puts -nonewline $view $command
}
close $view

# The timing models are written from the functional constraints without any
# driving cell, which write_timing_model would count into every arc, and
# with scan_en free, as the flow times it, so that they carry the shift
# paths too.
if {$mode eq "func"} {
  set model [open $work/${design}_model.sdc w]
  puts $model "# $design timing-model constraints: $views/func.sdc without set_driving_cell"
  puts $model "# and without the case analysis on scan_en, written by flow/scripts/handoff_sdc.tcl"
  puts $model "set_units -time ps -capacitance fF"
  set drivers 0
  set scan_cases 0
  foreach command [commands $written] {
    if {[string match "set_driving_cell *" $command]} {
      incr drivers
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{scan_en\}\]} $command]} {
      incr scan_cases
    } else {
      puts -nonewline $model $command
    }
  }
  close $model
  if {$drivers == 0 || $scan_cases != 1} {
    error "handoff_sdc: $drivers driving cells and $scan_cases case analyses on scan_en left out of the model constraints"
  }
  puts "handoff_sdc: model constraints without $drivers driving cells and the case on scan_en"
}

puts "handoff_sdc: $views/$mode.sdc written"
