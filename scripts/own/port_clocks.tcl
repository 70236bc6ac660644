# ============================================================================
# port_clocks.tcl : partition clock sinks at one corner
# ============================================================================

set out $::env(OWN_OUT)
file mkdir $out
source [file join [file dirname [info script]] sink_arrivals.tcl]

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OWN_DB)

# Sign-off holds scan_en at 0 in functional mode
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Routed parasitics, or the placement estimate while no routed database exists
source $::env(SET_RC_TCL)
if {$::env(OWN_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(OWN_PARASITICS)
}

set summary [open $out/summary.txt w]
foreach clock $::env(OWN_CLOCKS) {
  set missing [write_sink_arrivals $clock $out/${clock}_sinks.csv]
  set source [sta::get_port_pin [get_ports $clock]]
  set stream [open $out/${clock}_port.csv w]
  puts $stream "pin,cell,transition,early_ps,late_ps"
  puts $stream [format "%s,port,rise,%.2f,%.2f" $clock {*}[clock_arrival $source $clock rise]]
  close $stream
  puts $summary "${clock}_sinks_without_arrival $missing"
}
close $summary
