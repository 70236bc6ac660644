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
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.rpt
set channel [open $report w]
proc line {text} {
  puts $::channel $text
  puts $text
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
line "$::env(DESIGN_NAME) placed, slow corner, ideal clocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  line [format "%-14s setup WNS %8s ps" $name $slack]
}
line "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
line "worst hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks)"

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
