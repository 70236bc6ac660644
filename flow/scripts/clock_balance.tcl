# ============================================================================
# clock_balance.tcl : branch arrivals of core_clk set by delay chains
# ============================================================================

# Windows at SS from the skew plan: the partitions' clock pins at
# PORT_PIN_PS, the top's registers at the partitions' mean sink arrival
# (pin plus the partition's own tree), and the macros' clock pins
# MACRO_OFFSET_PS from the registers. Each branch can only be delayed, so a
# branch already later than its target is reported and left.

set block [ord::get_db_block]
set ::chain_length [dict create]
set ::chain_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

proc arrival_ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_balance: no arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Clock pins of registers, macros and partitions behind a net, through
# the tree's buffers, inverters and clock gates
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
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Mean arrival at the clock pins behind a branch
proc branch_arrival {branch} {
  set total 0.0
  set count 0
  foreach name [clock_sinks [[ord::get_db_block] findNet core_clk_$branch]] {
    set total [expr {$total + [arrival_ps [get_pins $name]]}]
    incr count
  }
  if {!$count} {
    error "clock_balance: no clock pin behind branch $branch"
  }
  return [expr {$total / $count}]
}

# Delay cells between the port's net and a branch's root buffer
proc delay_branch {branch count} {
  set block [ord::get_db_block]
  set root [$block findInst core_clk_${branch}_root]
  set input [$root findITerm A]
  set source [$input getNet]
  set location [$root getLocation]
  for {set added 0} {$added < $count} {incr added} {
    dict incr ::chain_length $branch
    set index [dict get $::chain_length $branch]
    set cell [odb::dbInst_create $block $::chain_master core_clk_${branch}_delay_$index]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_clk_${branch}_delayed_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $source
    [$cell findITerm Y] connect $net
    set source $net
  }
  $input disconnect
  $input connect $source
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set port_tree [string trim [read [open $::env(PORT_CLOCK_TREE)]]]

set before {}
foreach branch {partitions registers macros} {
  dict set before $branch [branch_arrival $branch]
}

# The partitions' pins can only be delayed, so when their branch comes out
# later than its window, the others follow it to keep the skew across the
# hierarchy, and the window's miss is reported.
set pins [expr {max($::env(PORT_PIN_PS), [dict get $before partitions])}]
if {$pins > $::env(PORT_PIN_PS) + 10} {
  puts [format "clock_balance: partition pins at %.1f ps, later than their window at %s ps" $pins $::env(PORT_PIN_PS)]
}
set targets [dict create partitions $pins]
dict set targets registers [expr {$pins + $port_tree}]
dict set targets macros [expr {[dict get $targets registers] + $::env(MACRO_OFFSET_PS)}]

# One cell first, to learn its delay at this load
set late {}
foreach branch {partitions registers macros} {
  if {[dict get $targets $branch] > [dict get $before $branch] + 5} {
    delay_branch $branch 1
    lappend late $branch
  }
}
estimate_parasitics -placement

foreach branch $late {
  set now    [branch_arrival $branch]
  set step   [expr {$now - [dict get $before $branch]}]
  set target [dict get $targets $branch]
  set more   [expr {int(round(($target - $now) / $step))}]
  if {$more > 0} {
    delay_branch $branch $more
  }
  puts [format "clock_balance: %-10s before %6.1f ps, cell %5.1f ps, %3d more cells, target %6.1f ps" \
    $branch [dict get $before $branch] $step $more $target]
}

estimate_parasitics -placement
foreach branch {partitions registers macros} {
  puts [format "clock_balance: %-10s arrival %6.1f ps, target %6.1f ps" \
    $branch [branch_arrival $branch] [dict get $targets $branch]]
}
