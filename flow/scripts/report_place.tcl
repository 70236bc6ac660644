# ============================================================================
# report_place.tcl : placed timing at the slow corner
# ============================================================================

# One corner a session, with the sign-off reading of the SDC (scan_en held
# at 0) and ideal clocks, since no tree is built yet.
unset ::env(FLOW_SCAN_FREE)
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# REPORT_STAGE names a later database: after the tree, clocks are
# propagated and the trunk gets its own wire estimate.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
if {$stage ne "3_place"} {
  source $::env(FLOW_SCRIPTS)/clock_trunk_rc.tcl
  estimate_trunk_parasitics
}

set report $::env(REPORTS_DIR)/[expr {$stage eq "3_place" ? "place" : $stage}]_timing.rpt
set channel [open $report w]
proc line {text} {
  puts $::channel $text
  puts $text
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
line "$::env(DESIGN_NAME) at $stage, slow corner, [expr {$stage eq "3_place" ? "ideal" : "propagated"}] clocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  line [format "%-14s setup WNS %8s ps" $name $slack]
}
line "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
line "worst hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
line [format "cells %d, standard-cell area %.1f um2" $cells $area]
close $channel

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
}
if {[info exists ::env(REPORT_PATHS_TCL)]} {
  source $::env(REPORT_PATHS_TCL)
}
