# ============================================================================
# flat.tcl : both levels flat in sta, one mode and corner
# ============================================================================

set out $::env(OWN_OUT)
file mkdir $out
source [file join [file dirname [info script]] sink_arrivals.tcl]
source [file join [file dirname [info script]] port_sdc.tcl]

proc need {name} {
  set path $::env($name)
  if {![file isfile $path]} {
    set reason ""
    if {[file isfile $path.error]} {
      set reason " ([string trim [read [open $path.error]]])"
    }
    error "flat: $name $path is missing$reason"
  }
}

foreach name {OWN_LIBS OWN_PORT_NETLIST OWN_TOP_NETLIST OWN_SDC OWN_PORT_SDC} {
  need $name
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The partition enters as its netlist, so its timing model stays out.
set stream [open $::env(OWN_LIBS)]
foreach lib [split [string trim [read $stream]]] {
  if {![string match cqf_port_* [file tail $lib]]} {
    read_liberty $lib
  }
}
close $stream

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(OWN_PORT_NETLIST)
read_verilog $::env(OWN_TOP_NETLIST)
link_design -no_black_boxes cqf_top
puts "flat: linked at [clock format [clock seconds] -format %T]"

set copies [get_cells -filter "ref_name == cqf_port" *]
if {![llength $copies]} {
  error "flat: no instance of cqf_port in the top netlist"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off holds scan_en at 0 in functional mode. The flow's free scan_en
# must not leak in from the environment, here or in the partition's SDC.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built $::env(OWN_PROPAGATED)

# The partition's SDC is read first, so that a command without a
# translation stops the session before the long steps
if {[catch {port_sdc::load $::env(OWN_PORT_SDC) [get_full_name [lindex $copies 0]]} message]} {
  error "flat: partition SDC: $message"
}
puts "flat: partition SDC read, $message commands"

read_sdc $::env(OWN_SDC)
puts "flat: constraints read at [clock format [clock seconds] -format %T]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One SPEF for both levels (stitch_spef.py). Read as separate files with
# -path, a net that crosses a partition pin keeps only the part on its
# driver's level, and an output loses its wire entirely. Read after the
# SDC, so that the port loads are in the reduced networks.
need OWN_SPEF
read_spef $::env(OWN_SPEF)
puts "flat: parasitics read at [clock format [clock seconds] -format %T]"
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Drivers that reach no load (the tree builder's dummy loads, unused macro
# outputs) need no parasitics
set counts {none 0 partial 0}
set kind ""
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set kind [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} {
      if {$pin eq ""} {
        dict incr counts $kind
      }
      continue
    }
    set net [$pin net]
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne ""} {
      dict incr counts $kind
    }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Timing, top constraints alone
# ----------------------------------------------------------------------------

proc figures {prefix} {
  set lines {}
  foreach {check side} {setup max hold min} {
    lappend lines [format "%s%s_wns_ps %.2f" $prefix $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]
    lappend lines [format "%s%s_tns_ps %.2f" $prefix $check [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
    lappend lines "$prefix${check}_violations [sta::endpoint_violation_count $side]"
    set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $worst]} {
      lappend lines "$prefix${check}_worst_endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]"
    }
  }
  return $lines
}

# The summary is written once at the end: a channel held open across the
# report commands was found closed under it.
set summary [list "copies [llength $copies]" \
  "unannotated_drivers [dict get $counts none]" \
  "partially_annotated_drivers [dict get $counts partial]"]
lappend summary {*}[figures before_]
set failing {}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -group_path_count 20 -format end > $out/${check}_before.rpt
  dict set failing $side [port_sdc::failing $side]
}
puts "flat: top constraints timed at [clock format [clock seconds] -format %T]"

# ----------------------------------------------------------------------------
# core_clk arrivals
# ----------------------------------------------------------------------------

# Taken before the partition's exceptions are applied. The arrivals come
# out the same with them, but the walk over the sinks' paths took 10
# minutes with them and 15 seconds without (run flat-01).
lappend summary "propagated $::env(OWN_PROPAGATED)"
if {$::env(OWN_MODE) eq "func" && $::env(OWN_PROPAGATED)} {
  set missing [write_sink_arrivals core_clk $out/core_clk_sinks.csv]

  # Each copy's clock pin, read at the cells that its port net reaches
  set stream [open $out/core_clk_pins.csv w]
  puts $stream "pin,cell,transition,early_ps,late_ps"
  set source [sta::get_port_pin [get_ports core_clk]]
  puts $stream [format "core_clk,port,rise,%.2f,%.2f" {*}[clock_arrival $source core_clk rise]]
  foreach copy $copies {
    set name [get_full_name $copy]
    foreach pin [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set arrival [clock_arrival $pin core_clk rise]
      if {$arrival ne ""} {
        puts $stream [format "%s,%s,rise,%.2f,%.2f" [get_full_name $pin] $name {*}$arrival]
      }
    }
  }
  close $stream

  lappend summary "sinks_without_arrival $missing"
}

# ----------------------------------------------------------------------------
# Partition constraints in every copy
# ----------------------------------------------------------------------------
if {[catch {port_sdc::translate [lmap copy $copies {get_full_name $copy}] $out} message]} {
  error "flat: partition SDC: $message"
}
lappend summary "partition_flat_commands $message"
puts "flat: partition constraints applied, $message flat commands"

# ----------------------------------------------------------------------------
# Timing, both levels' constraints
# ----------------------------------------------------------------------------
lappend summary {*}[figures ""]
set stream [open $out/removed.csv w]
puts $stream "check,endpoint,before_ps,start_clock,end_clock,startpoint,source"
close $stream
set stream [open $out/failing.csv w]
puts $stream "check,endpoint,slack_ps,start_clock,end_clock,startpoint"
close $stream
foreach {check side} {setup max hold min} {
  set after [port_sdc::failing $side]
  lassign [port_sdc::removed [dict get $failing $side] $after $side $out/removed.csv] removed added
  set stream [open $out/failing.csv a]
  dict for {endpoint path} $after {
    lassign $path slack start_clock end_clock startpoint
    puts $stream [format "%s,%s,%.2f,%s,%s,%s" $check $endpoint $slack $start_clock $end_clock $startpoint]
  }
  close $stream
  lappend summary "${check}_failing_before [dict size [dict get $failing $side]]" \
    "${check}_failing [dict size $after]" "${check}_removed $removed" "${check}_added $added"
  report_checks -path_delay $side -group_path_count 20 -format end > $out/$check.rpt
  report_checks -path_delay $side -fields {slew capacitance} -digits 1 >> $out/$check.rpt

  # Worst slack of each path group, for the report
  foreach group [sta::path_group_names] {
    set path [find_timing_paths -path_delay $side -path_group $group -sort_by_slack -group_path_count 1]
    if {[llength $path]} {
      set label [string map {" " _} $group]
      lappend summary [format "%s_group_%s_ps %.2f" $check $label [get_property [lindex $path 0] slack]]
    }
  }
}

# ----------------------------------------------------------------------------
# Cell buses
# ----------------------------------------------------------------------------
# The worst setup path through each copy's cell-bus and schedule pins, for
# the split between the partition side and the top side (cell_bus.py)
if {$::env(OWN_MODE) eq "func"} {
  set stream [open $out/cell_bus.rpt w]
  close $stream
  foreach copy $copies {
    set name [get_full_name $copy]
    foreach {group patterns} {
      enqueue {enq_valid enq_data* enq_first enq_last enq_bytes* enq_dest* enq_bin* enq_drop}
      ready   {enq_ready}
      dequeue {deq_valid deq_data* deq_last deq_bytes* deq_bin*}
      credit  {deq_credit}
      schedule {cyc_*}
    } {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $name/$pattern]
      }
      if {![llength $pins]} {
        error "flat: no $group pins on $name"
      }
      set stream [open $out/cell_bus.rpt a]
      puts $stream "cell_bus $name $group"
      close $stream
      report_checks -path_delay max -through $pins -format full -fields {input_pin} -digits 2 >> $out/cell_bus.rpt
    }
  }
}

set stream [open $out/summary.txt w]
puts $stream [join $summary \n]
close $stream
puts "flat: done"
