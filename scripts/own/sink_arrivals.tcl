# ============================================================================
# sink_arrivals.tcl : clock arrival at every sink of one clock
# ============================================================================

# Early and late arrival (ps) of the clock's edge at a pin, on the pin's
# own transition, relative to the source edge that launched it. Only a
# propagated clock counts: an ideal one has no tree to measure.
proc clock_arrival {pin clock transition} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 3] ne $clock || [lrange $tag 5 6] ne {(clock prop)}} {
        continue
      }
      set source [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } elseif {$side eq "min"} {
        dict set found $side [expr {min($time, [dict get $found $side])}]
      } else {
        dict set found $side [expr {max($time, [dict get $found $side])}]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

# The transition that clocks a register: fall for a negative-edge flop
proc active_transition {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set transition rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $transition
}

# Clock pins of the clock's registers. A register file's write clock has
# only setup and hold arcs, so all_registers -clock_pins leaves it out:
# every input of a register that the clock reaches is taken instead. Clock
# gates are nodes of the tree, not sinks.
proc sink_pins {clock} {
  set pins {}
  foreach inst [all_registers -cells -clock $clock] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# One row a sink: pin, cell, transition, early and late arrival
proc write_sink_arrivals {clock file} {
  # Paths exist only once timing is updated
  sta::worst_slack_cmd max

  set stream [open $file w]
  puts $stream "pin,cell,transition,early_ps,late_ps"
  set missing 0
  foreach pin [sink_pins $clock] {
    set cell [get_property [$pin instance] ref_name]
    set transition [active_transition $pin]
    set arrival [clock_arrival $pin $clock $transition]
    if {$arrival eq ""} {
      incr missing
      continue
    }
    puts $stream [format "%s,%s,%s,%.2f,%.2f" [get_full_name $pin] $cell $transition {*}$arrival]
  }
  close $stream
  return $missing
}
