# ============================================================================
# port_inputs.tcl : partition side of each cell-bus input at SS
# ============================================================================

set out $::env(OWN_OUT)
file mkdir $out

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OWN_DB)

# Sign-off holds scan_en at 0 in functional mode
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
if {$::env(OWN_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(OWN_PARASITICS)
}

# ----------------------------------------------------------------------------
# Worst setup path from each input
# ----------------------------------------------------------------------------

# The hold cells are those that repair_timing -hold names holdN, and any
# delay cell (HB*) wherever it came from.
proc is_hold_cell {instance} {
  return [expr {[string match hold* [get_name $instance]]
                || [string match HB* [get_name [get_lib_cell -of_objects $instance]]]}]
}

set names {}
foreach port [get_ports $::env(OWN_INPUTS)] {
  lappend names [get_name $port]
}
set stream [open $out/inputs.csv w]
puts $stream "port,pin_ps,end_ps,setup_ps,slack_ps,hold_cells,hold_ps,pin_hold_ps,endpoint"
set unconstrained 0
foreach port [lsort -dictionary $names] {
  set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  if {$path_end eq ""} {
    incr unconstrained
    continue
  }
  set points [get_property $path_end points]
  set pin_time [get_property [lindex $points 0] arrival]
  set end_time [get_property [lindex $points end] arrival]

  # Hold cells on the path, and those of them on the port net itself
  set hold_cells 0
  set hold_time 0.0
  set pin_hold_time 0.0
  set on_port_net 1
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    if {$previous ne "" && ![$pin is_top_level_port] && [$pin is_driver]} {
      if {[is_hold_cell [$pin instance]]} {
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        incr hold_cells
        set hold_time [expr {$hold_time + $delay}]
        if {$on_port_net} {
          set pin_hold_time [expr {$pin_hold_time + $delay}]
        }
      } else {
        set on_port_net 0
      }
    }
    set previous $point
  }

  puts $stream [format "%s,%.2f,%.2f,%.2f,%.2f,%d,%.2f,%.2f,%s" $port $pin_time $end_time \
    [sta::time_sta_ui [$path_end margin]] [get_property $path_end slack] $hold_cells $hold_time $pin_hold_time \
    [get_full_name [get_property $path_end endpoint]]]
}
close $stream

set summary [open $out/summary.txt w]
puts $summary "inputs [llength $names]"
puts $summary "unconstrained $unconstrained"
close $summary
