# ============================================================================
# paths.tcl : cqf_port paths reported after placement
# ============================================================================

set report $::env(REPORTS_DIR)/place_timing.rpt

# Cell buses: the partition's 25% of the period on each bus
foreach {title from to} {
  "Dequeue cell bus, pin to capture"  {deq_*}  {}
  "Enqueue cell bus, launch to pin"   {}       {enq_*}
  "Schedule inputs"                   {cyc_*}  {}
} {
  set arguments {}
  if {$from ne ""} {
    lappend arguments -from [get_ports $from]
  }
  if {$to ne ""} {
    lappend arguments -to [get_ports $to]
  }
  set paths [find_timing_paths {*}$arguments -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set channel [open $report a]
  puts $channel "\n$title: worst slack $slack ps"
  close $channel
  puts "$title: worst slack $slack ps"
  report_checks {*}$arguments -path_delay max -digits 1 >> $report
}
