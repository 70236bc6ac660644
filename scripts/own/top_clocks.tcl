# ============================================================================
# top_clocks.tcl : top clock sinks, slews and port registers at one corner
# ============================================================================

set out $::env(OWN_OUT)
file mkdir $out
source [file join [file dirname [info script]] sink_arrivals.tcl]

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(OWN_DB)

# Sign-off holds scan_en at 0 in functional mode
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Routed parasitics, or the flow's estimate with the trunk on its own layers
source $::env(SET_RC_TCL)
if {$::env(OWN_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  if {[[ord::get_db_block] findNonDefaultRule $::env(CLOCK_TRUNK_RULE)] ne "NULL"} {
    source $::env(FLOW_SCRIPTS)/clock_trunk_rc.tcl
    puts "top_clocks: [estimate_trunk_parasitics] trunk nets on their own layers"
  }
} else {
  read_spef $::env(OWN_PARASITICS)
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# As write_sink_arrivals, without the partitions: they enter by their views,
# whose other clock pins have no core_clk arrival. Their core_clk pins are
# listed apart below.
proc write_top_sinks {file} {
  sta::worst_slack_cmd max
  set stream [open $file w]
  puts $stream "pin,cell,transition,early_ps,late_ps"
  set missing 0
  foreach pin [sink_pins core_clk] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq "cqf_port"} {
      continue
    }
    set arrival [clock_arrival $pin core_clk [active_transition $pin]]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    puts $stream [format "%s,%s,%s,%.2f,%.2f" [get_full_name $pin] $cell [active_transition $pin] {*}$arrival]
  }
  close $stream
  return $missing
}

set summary [list "corner $::env(CORNERS)"]
lappend summary "core_clk_sinks_without_arrival [write_top_sinks $out/core_clk_sinks.csv]"

# ----------------------------------------------------------------------------
# Partition pins and the port
# ----------------------------------------------------------------------------
set stream [open $out/core_clk_pins.csv w]
puts $stream "pin,cell,transition,early_ps,late_ps"
puts $stream [format "core_clk,port,rise,%.2f,%.2f" {*}[clock_arrival [sta::get_port_pin [get_ports core_clk]] core_clk rise]]
foreach pin [get_pins -quiet */core_clk -filter "direction == input"] {
  set cell [get_property [$pin instance] ref_name]
  if {![sta::is_clock $pin] || [string match ICG* $cell]} {
    continue
  }
  set arrival [clock_arrival $pin core_clk rise]
  if {$arrival ne "" && [llength [get_lib_pins -quiet $cell/core_clk]]} {
    puts $stream [format "%s,%s,rise,%.2f,%.2f" [get_full_name $pin] $cell {*}$arrival]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The clock pins below each net that a clock's root, the trunk's taps or
# the tree builder's roots drive, named by the first buffer on the way
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

set stream [open $out/groups.csv w]
puts $stream "pin,group"
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_core_clk_(registers|macros)_[0-9]+$} [$inst getName]]} {
    foreach pin [sinks_below [[$inst findITerm Y] getNet]] {
      puts $stream "$pin,[$inst getName]"
    }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Clock pin slews
# ----------------------------------------------------------------------------
set stream [open $out/slews.csv w]
puts $stream "pin,clock,slew_ps"
foreach clock [all_clocks] {
  foreach pin [sink_pins [get_name $clock]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $stream [format "%s,%s,%.2f" [get_full_name $pin] [get_name $clock] $slew]
  }
}
close $stream

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Clock pins of the standard-cell registers among the pins given. Ports,
# clock gates, macros and partitions are left out.
set ::block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend ::block_masters [$master getName]
    }
  }
}

proc register_clocks {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {$pin instance} inst]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {$cell in $::block_masters || [string match ICG* $cell]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $clock_pin]} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

# Registers one stage from the top's ports and from the partitions' pins,
# clocks aside
set partitions [get_cells -filter "ref_name == cqf_port" *]
set partition_inputs {}
set partition_outputs {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {[sta::is_clock $pin] || [get_property $pin direction] eq "inout"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
}
set stream [open $out/port_registers.csv w]
puts $stream "pin,kind"
foreach {kind pins} [list \
    port [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] \
    partition [concat [get_fanin -to $partition_inputs -startpoints_only -flat] \
                 [get_fanout -from $partition_outputs -endpoints_only -flat]]] {
  set count 0
  foreach name [register_clocks $pins] {
    puts $stream "$name,$kind"
    incr count
  }
  lappend summary "${kind}_registers $count"
}
close $stream

set stream [open $out/summary.txt w]
puts $stream [join $summary \n]
close $stream
puts "top_clocks: done"
