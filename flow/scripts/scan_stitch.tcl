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

# Flop behind a data net, through inverters and buffers only
proc source_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::scan_masters} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[input_of $inst A] getNet]
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  dict set chains $clock [split $numbers ,]
}

set ::scan_masters {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} {
    continue
  }
  lappend ::scan_masters [$master getName]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains $clock]} {
    error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
  set domain($inst) $clock
}
set ::scan_masters [lsort -unique $::scan_masters]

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

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out straight from the crossing.
    set tail [lindex $chain end]
    set source [source_flop [[$tail findITerm D] getNet]]
    if {$source ne "NULL" && $domain($source) ne $clock} {
      for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        set candidate [lindex $chain $index]
        set source [source_flop [[$candidate findITerm D] getNet]]
        if {$source eq "NULL" || $domain($source) eq $clock} {
          set chain [lreplace $chain $index $index]
          lappend chain $candidate
          break
        }
      }
    }

    set number [lindex $numbers $part]
    set scan_in  [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: no scan_in or scan_out port for chain $number"
    }

    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${number}_[$inst getId]"]
        $qn connect $net
      }
      set previous [$qn getNet]
    }

    # scan_out is tied low in the RTL until now
    set old [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
    $scan_out connect $previous

    puts "scan_stitch: chain $number on $clock, [llength $chain] flops"
  }
}
