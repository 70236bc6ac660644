# ============================================================================
# clock_taps.tcl : core_clk groups brought to their targets at the taps
# ============================================================================

# Targets at SS: the partition pins at PORT_PIN_PS, each register group at
# the partitions' mean sink arrival (pin plus the partition's own tree) and
# each macro's clock pin MACRO_OFFSET_PS from that. Delay cells go in ahead
# of a partition tap, a register group's tap or a macro's clock gate only,
# so nothing else moves. A point still late once its own delay cells are
# out is reported and left.

set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::delay_count 0
set ::delay_serial 0

# Arrival (ps) of the rising clock edge at a pin at one corner, midway
# between early and late
proc corner_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "core_clk" && [lrange $tag 5 6] eq {(clock prop)}} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock_taps: no core_clk arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pins of registers and macros behind a net, through the tree's
# buffers, inverters and clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# New delay cells are legalized before they are timed: where the rows are
# full they land up to 20 um from their gate, which was 40 ps on a macro.
proc refresh_timing {} {
  detailed_placement
  estimate_parasitics -placement
  estimate_trunk_parasitics
  sta::worst_slack_cmd max
}

# Delay cells in series ahead of an input, placed on its cell. A negative
# count takes out cells that an earlier pass put there.
proc delay_input {iterm count} {
  set block [ord::get_db_block]
  for {set removed 0} {$removed > $count} {incr removed -1} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match clkbuf_core_clk_delay_* [$driver getName]]} {
      break
    }
    set net [$iterm getNet]
    set source [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $source
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::delay_count -1
  }
  set source [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set added 0} {$added < $count} {incr added} {
    incr ::delay_serial
    incr ::delay_count
    set cell [odb::dbInst_create $block $::delay_master clkbuf_core_clk_delay_$::delay_serial]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_core_clk_delay_$::delay_serial]
    $net setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    set source $net
  }
  $iterm disconnect
  $iterm connect $source
}

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

# Each point is an input where delay can go in, with the clock pins behind
# it: the partition taps with their pins, the register taps with the trees
# below them (a register clock gate's tap with the gate and its tree), and
# each macro's clock gate with the macro's pin.
proc point {iterm} {
  return [list $iterm [clock_sinks [[[$iterm getInst] findITerm [expr {
    [string match ICG* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]]
}

# The clock gates behind a macro tap's net, through any delay cells that
# an earlier balance put ahead of them
proc macro_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_core_clk_delay_* [$inst getName]]} {
      lappend found {*}[macro_gates [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Partition taps, register taps and macro gates, each a dict of points
proc find_points {} {
  set partition_points {}
  set register_points {}
  set macro_points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_core_clk_tap_* $name]} {
      dict set partition_points $name [point [$inst findITerm A]]
    } elseif {[regexp {^clkbuf_core_clk_(registers|gated)_[0-9]+$} $name]} {
      dict set register_points $name [point [$inst findITerm A]]
    } elseif {[regexp {^clkbuf_core_clk_macros_[0-9]+$} $name]} {
      foreach iterm [macro_gates [[$inst findITerm Y] getNet]] {
        dict set macro_points [[$iterm getInst] getName] [point $iterm]
      }
    }
  }
  if {[dict size $partition_points] != 8 || ![dict size $register_points] || ![dict size $macro_points]} {
    error "clock_taps: [dict size $partition_points] partition taps, [dict size $register_points] register taps\
      and [dict size $macro_points] macro gates found"
  }
  return [list $partition_points $register_points $macro_points]
}

# A point's arrival is midway between its earliest and latest pin, so
# that a group's spread lies evenly about its target
proc measure {points corner} {
  set found {}
  dict for {name point} $points {
    set arrivals [lmap pin [lindex $point 1] {corner_arrival $pin $corner}]
    dict set found $name [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  }
  return $found
}

# Delay ahead of each point that is off its target by more than half a
# step. The first pass adds one cell where one is short, whose delay is
# then the point's step for the next passes, which add or take out cells.
# Points taken together get the same count, from their mean.
proc balance {points targets {together 0}} {
  set steps {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set before [measure $points slow]
    set changed {}
    dict for {name arrival} $before {
      if {$together} {
        set arrival [mean [dict values $before]]
      }
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::env(CLOCK_DELAY_STEP_PS)}]
      set count [expr {int(round(([dict get $targets $name] - $arrival) / $step))}]
      if {$pass == 0} {
        set count [expr {min(1, max(0, $count))}]
      }
      if {$count != 0} {
        delay_input [lindex [dict get $points $name] 0] $count
        dict set changed $name $count
      }
    }
    if {![dict size $changed]} {
      break
    }
    refresh_timing
    set after [measure $points slow]
    dict for {name count} $changed {
      if {$count > 0} {
        dict set steps $name [expr {max(1.0, ([dict get $after $name] - [dict get $before $name]) / $count)}]
      }
    }
  }
}

# Finer steps for the register groups: every tap is tried at each size of
# CLOCK_TAP_SIZES and keeps the one that lands nearest its target.
proc size_taps {points targets} {
  set block [ord::get_db_block]
  set trials {}
  foreach size $::env(CLOCK_TAP_SIZES) {
    set master [[ord::get_db] findMaster $size]
    foreach name [dict keys $points] {
      [$block findInst $name] swapMaster $master
    }
    refresh_timing
    dict set trials $size [measure $points slow]
  }
  dict for {name target} $targets {
    set best {}
    dict for {size arrivals} $trials {
      set miss [expr {abs([dict get $arrivals $name] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $size]
      }
    }
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  refresh_timing
}

proc report_points {points targets} {
  set slow [measure $points slow]
  set fast [measure $points fast]
  dict for {name arrival} $slow {
    set target [dict get $targets $name]
    set cell [[[[lindex [dict get $points $name] 0] getInst] getMaster] getName]
    puts [format "clock_taps: %-60s %-20s %5d pins, SS %6.1f ps against %6.1f, FF %6.1f ps" \
      $name $cell [llength [lindex [dict get $points $name] 1]] $arrival $target [dict get $fast $name]]
    if {$arrival > $target + $::env(CLOCK_DELAY_STEP_PS)} {
      puts [format "clock_taps: %s is %.1f ps later than its target" $name [expr {$arrival - $target}]]
    }
  }
}

proc targets {points value} {
  return [dict create {*}[concat {*}[lmap name [dict keys $points] {list $name $value}]]]
}

# staged_route.tcl reads only the procedures above, to bring the macros'
# gates to their targets again on the routed clock nets.
if {[info exists ::clock_taps_procedures_only] && $::clock_taps_procedures_only} {
  return
}

lassign [find_points] partition_points register_points macro_points

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# The eight taps are matched, so an early trunk gets the same delay at each
refresh_timing
set pin_targets [targets $partition_points $::env(PORT_PIN_PS)]
balance $partition_points $pin_targets 1
report_points $partition_points $pin_targets

# ----------------------------------------------------------------------------
# Register groups and macros
# ----------------------------------------------------------------------------
set port_tree [string trim [read [open $::env(PORT_CLOCK_TREE)]]]
set sinks_target [expr {[mean [dict values [measure $partition_points slow]]] + $port_tree}]
puts [format "clock_taps: partitions' mean sink arrival %.1f ps (pins plus %.1f ps)" $sinks_target $port_tree]

set register_targets [targets $register_points $sinks_target]
set macro_targets [targets $macro_points [expr {$sinks_target + $::env(MACRO_OFFSET_PS)}]]
balance [dict merge $register_points $macro_points] [dict merge $register_targets $macro_targets]
size_taps $register_points $register_targets
report_points $register_points $register_targets
report_points $macro_points $macro_targets
puts "clock_taps: $::delay_count delay cells"
