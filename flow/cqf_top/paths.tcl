# ============================================================================
# paths.tcl : cqf_top paths reported after placement
# ============================================================================

set report $::env(REPORTS_DIR)/place_timing.rpt

proc macro_pins {master pattern} {
  set pins {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] eq $master} {
      lappend pins {*}[get_pins -of_objects $inst -filter "name =~ $pattern"]
    }
  }
  return $pins
}

# Worst path of one kind, summary line and full path
proc worst {title args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  set channel [open $::report a]
  puts $channel "\n$title: worst slack $slack ps"
  close $channel
  puts "$title: worst slack $slack ps"
  if {[llength $paths]} {
    report_checks {*}$args -path_delay max -digits 1 -fields {fanout cap} >> $::report
  }
}

set bank_outputs [macro_pins fakeram7_256x256 rd_out*]
set link_outputs [macro_pins fakeregfile_128x64 rdata_out*]
set link_inputs  [macro_pins fakeregfile_128x64 raddr_in*]
set bank_inputs  [macro_pins fakeram7_256x256 addr_in*]

worst "Bank read: macro through the 8:1 mux to the read register" -through $bank_outputs
worst "Bank address: arbiter to the macro address" -to $bank_inputs
worst "Chain walk loop: link RAM to link RAM address" -through $link_outputs -to $link_inputs
worst "Chain walk: link RAM to any register" -through $link_outputs
worst "Rotation: queue manager to itself" -from [get_cells -hierarchical u_qman*] -to [get_cells -hierarchical u_qman*]

set port_outputs {}
set port_inputs {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend port_outputs {*}[get_pins u_port$index/enq_*]
  lappend port_inputs  {*}[get_pins u_port$index/deq_*] {*}[get_pins u_port$index/cyc_*]
}
worst "Enqueue cell bus, partition pin to the top" -through $port_outputs
worst "Dequeue cell bus and schedule, top to partition pin" -through $port_inputs

# Cell-bus registers of the buffer
set bank_data_inputs [macro_pins fakeram7_256x256 wd_in*]
worst "Grant: enqueue arbiter to the write select copies" -to [get_cells -hierarchical *write_select_q*]
worst "Write merge: column register to the bank write data" -to $bank_data_inputs
worst "Dequeue data: centre read register to the partition pins" -from [get_cells u_buffer/read_data*]
