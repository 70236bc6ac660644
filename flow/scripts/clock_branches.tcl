# ============================================================================
# clock_branches.tcl : core_clk split into its scheduled branches
# ============================================================================

# The tree builder balances every sink of a net to one arrival, but the
# partitions' pins, the top's registers and the macros' clock gates each
# have a window of their own. Each group gets a root buffer of its own here,
# so the builder makes three trees, and clock_balance.tcl sets each one's
# arrival with a delay chain ahead of its root.

set block [ord::get_db_block]
set port  [$block findBTerm core_clk]
set clock_net [$port getNet]
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Buffers that repair put on a clock port's net before the tree, removed
# with their nets. They had strung core_clk across the die to the middle,
# where the tree builder then started.
proc absorb_buffers {net} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

foreach name {core_clk ring_clk} {
  puts "clock_branches: [absorb_buffers [[$block findBTerm $name] getNet]] buffers removed from $name"
}

# Clock gates that clock a macro
proc gates_macro {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
set branches {registers {} partitions {} macros {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "cqf_port"} {
    dict lappend branches partitions $iterm
  } elseif {[gates_macro $inst]} {
    dict lappend branches macros $iterm
  } else {
    dict lappend branches registers $iterm
  }
}

# ----------------------------------------------------------------------------
# One root buffer a branch, beside the clock pin
# ----------------------------------------------------------------------------
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [expr {max([$pin_box xMin], [[$block getCoreArea] xMin]) + 2000}]
set y [$pin_box yMin]

dict for {branch iterms} $branches {
  if {![llength $iterms]} {
    error "clock_branches: no sink in branch $branch"
  }
  set net  [odb::dbNet_create $block core_clk_$branch]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block $root_master core_clk_${branch}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock_branches: $branch [llength $iterms] sinks"
}
