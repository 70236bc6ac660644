# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# SCAN_CHAINS maps each clock port to its chain numbers, for example
# "core_clk:0 rx_clk:1". A domain with several chains is cut in equal parts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next [input_of [$driver getInst] {CLK A}]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# A register whose data comes from another domain within four gates, such
# as a synchronizer's first stage, whose output must not reach scan_out.
# Reset synchronizers count as registers of their clock. Buffers and
# inverters are not counted, so that repair trees hide no source.
proc takes_foreign_data {inst clock} {
  set work [list [list [[$inst findITerm D] getNet] 0]]
  set seen {}
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists ::register_clock($source)]} {
      if {$::register_clock($source) ne $clock} {
        return 1
      }
      continue
    }
    set master [$source getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      incr depth
    }
    if {$depth > 4} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend work [list [$iterm getNet] $depth]
      }
    }
  }
  return 0
}

# Port buffer beside its pin, legalized by detailed placement
proc port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set box  [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tie cell left without a load
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [master_of [lindex $iterms 0]]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    set iterms {}
  }
  if {![llength $iterms]} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Registers by domain
# ----------------------------------------------------------------------------
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  dict set chains $clock [split $numbers ,]
}

array unset ::register_clock
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set ::register_clock($inst) $clock
  if {![string match SDF* [$master getName]]} {
    continue
  }
  if {![dict exists $chains $clock]} {
    error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Order and connect
# ----------------------------------------------------------------------------

# Rows of 2.7 um, walked west to east and back, keep each SI hop short.
set band [expr {2.7 * $dbu}]

dict for {clock numbers} $chains {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop on $clock"
  }
  set placed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $item 2}]

  set count [llength $ordered]
  set parts [llength $numbers]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set chain [lrange $ordered $first $last]
    set number [lindex $numbers $part]

    # The nearest register that takes only own-domain data ends the chain.
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && [takes_foreign_data [lindex $chain $index] $clock]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan_stitch: every flop of chain $number on $clock takes data from another domain"
    }
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]

    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no scan_in or scan_out port for chain $number"
    }

    # scan_in, through a port buffer of its own
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$number"]
      $scan_in connect $port_net
    }
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
      set buffer [[lindex $loads 0] getInst]
    } elseif {![llength $loads]} {
      set buffer [port_buffer $block $scan_in "scan_in_buffer_$number"]
      [$buffer findITerm A] connect $port_net
    } else {
      error "scan_stitch: scan_in\[$number\] already has loads"
    }
    set previous [[$buffer findITerm Y] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${number}_in"]
      [$buffer findITerm Y] connect $previous
    }

    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${number}_[$inst getId]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # scan_out is tied low in the RTL. Its port buffer, if synthesis left
    # one, takes the chain in place of the tie.
    set port_net [$scan_out getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
    if {$driver ne "NULL" && [string match BUF* [master_of $driver]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
      remove_idle_tie $tie_net
    } else {
      if {$port_net ne "NULL"} {
        $scan_out disconnect
        remove_idle_tie $port_net
      }
      set buffer [port_buffer $block $scan_out "scan_out_buffer_$number"]
      set port_net [odb::dbNet_create $block "scan_out_$number"]
      $scan_out connect $port_net
      [$buffer findITerm Y] connect $port_net
      [$buffer findITerm A] connect $previous
    }

    puts "scan_stitch: chain $number on $clock, [llength $chain] flops, ends on [$tail getName]"
  }
}
