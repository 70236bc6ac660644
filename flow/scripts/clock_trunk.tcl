# ============================================================================
# clock_trunk.tcl : core_clk trunk and its taps, ahead of the tree builder
# ============================================================================

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::tap_master   [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
set partition_master cqf_port

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of an instance or a pin, in um
proc location {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers and nets of the trunk are named apart, clkbuf_core_clk_NODE and
# clknet_core_clk_NODE: a SPEF reader takes NAME:1 for a pin of the
# instance NAME where one exists, and loses the net's inner nodes.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_core_clk_$name]
  $net setSigType CLOCK
  lappend ::clock_trunk_nets $net
  return $net
}

# A buffer at (x, y) um, centred there on the placement grid. It is
# legalized with the rest below and then fixed.
proc place_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clkbuf_core_clk_$name]
  set x [expr {$x - [$master getWidth] / 2.0 / [$block getDbUnitsPerMicron]}]
  $inst setLocation [um [expr {round($x / 0.054) * 0.054}]] [um [expr {round($y / 0.27) * 0.27}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_cells $inst
  return $inst
}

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
  puts "clock_trunk: [absorb_buffers [[$block findBTerm $name] getNet]] buffers removed from $name"
}

set port [$block findBTerm core_clk]
set port_net [$port getNet]

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

# The macro behind a clock gate, or NULL
proc gated_macro {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return NULL
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return NULL
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set partitions {}
set macro_gates {}
set register_gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  set macro [gated_macro $inst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $iterm
  } elseif {$macro ne "NULL"} {
    lappend macro_gates [list $iterm $macro]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend register_gates $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $partitions] != 8} {
  error "clock_trunk: [llength $partitions] partition clock pins, 8 expected"
}
puts "clock_trunk: [llength $partitions] partition pins, [llength $macro_gates] macro clock gates,\
  [llength $register_gates] register clock gates, [llength $registers] registers"

# ----------------------------------------------------------------------------
# Trunk to the partition pins
# ----------------------------------------------------------------------------

# An H-tree from the centre of the partition rows: one branch to each row's
# channel, one to each pair of partitions and a tap beside every clock pin,
# all of one cell and mirror images of each other, so that the eight pins
# see the same delay. The tap drives its pin over a few microns, so the
# partition's tree sees a sharp edge, as in its own views.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set branch_offset $::env(CLOCK_BRANCH_OFFSET)
set tap_offset    $::env(CLOCK_TAP_OFFSET)

set rows {north {} south {}}
foreach iterm $partitions {
  lassign [location $iterm] x y
  dict lappend rows [expr {$y > $middle_y ? "north" : "south"}] [list $x $y $iterm]
}
set center_x 0.0
dict for {row pins} $rows {
  if {[llength $pins] != 4} {
    error "clock_trunk: [llength $pins] partition pins in the $row row, 4 expected"
  }
  dict set rows $row [lsort -real -index 0 $pins]
  foreach pin $pins {
    set center_x [expr {$center_x + [lindex $pin 0] / 8.0}]
  }
}

# Towards the middle of the die from a pin's row
proc inward {row distance} {
  return [expr {$row eq "north" ? -$distance : $distance}]
}

set branch_y {}
dict for {row pins} $rows {
  set pin_y [lindex $pins 0 1]
  dict set branch_y $row [expr {$pin_y + [inward $row $branch_offset]}]
}
set center_y [expr {([dict get $branch_y north] + [dict get $branch_y south]) / 2.0}]

# Entry and the shared run to the centre, in equal spans
set pin_box [[lindex [$port getBPins] 0] getBBox]
set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set entry_x [expr {[$core xMin] / double($dbu) + 2.0}]

set entry_net [clock_net trunk_entry]
place_buffer trunk_entry $::trunk_master $entry_x $port_y $port_net $entry_net

set spans [expr {int(ceil(($center_x - $entry_x) / $::env(CLOCK_TRUNK_SPAN)))}]
set source $entry_net
for {set index 1} {$index < $spans} {incr index} {
  set x [expr {$entry_x + $index * ($center_x - $entry_x) / $spans}]
  set net [clock_net trunk_$index]
  place_buffer trunk_$index $::trunk_master $x $port_y $source $net
  set source $net
}
set center_net [clock_net trunk_center]
place_buffer trunk_center $::trunk_master $center_x $center_y $source $center_net
set ::trunk_nodes [dict create entry $entry_net center $center_net]

# Rows, pairs and taps
dict for {row pins} $rows {
  set y [dict get $branch_y $row]
  set row_net [clock_net trunk_$row]
  place_buffer trunk_$row $::trunk_master $center_x $y $center_net $row_net
  dict set ::trunk_nodes $row $row_net
  foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set pair_net [clock_net trunk_${row}_$side]
    place_buffer trunk_${row}_$side $::trunk_master $pair_x $y $row_net $pair_net
    dict set ::trunk_nodes ${row}_$side $pair_net
    foreach pin $pair {
      lassign $pin x pin_y iterm
      set partition [[$iterm getInst] getName]
      set tap_net [clock_net tap_$partition]
      place_buffer tap_$partition $::tap_master $x [expr {$pin_y + [inward $row $tap_offset]}] $pair_net $tap_net
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}

# ----------------------------------------------------------------------------
# Feeds for the register and macro groups
# ----------------------------------------------------------------------------

# Every pair node also drives a feed buffer placed beside it, so the four
# pair nodes keep one load and the partition pins stay matched. These feeds
# reach the register taps at the time of the partition taps. The macros'
# clock pins are due 80 ps before the registers, behind a gate and without
# a tree, so their feed hangs on the centre node, which the two rows share.
# The register groups' own trees and the delay that clock_taps.tcl adds at
# each register tap, or ahead of each macro's gate, take them to their
# targets.
proc feed {name net} {
  lassign [location [[$net getFirstOutput] getInst]] x y
  set feed_net [clock_net feed_$name]
  place_buffer feed_$name $::trunk_master $x [expr {$y + 0.27}] $net $feed_net
  return [list $x $y $feed_net]
}

set register_feeds {}
dict for {name net} $::trunk_nodes {
  if {[regexp {^(north|south)_(west|east)$} $name]} {
    lappend register_feeds [feed registers_$name $net]
  }
}
set macro_feeds [list [feed macros [dict get $::trunk_nodes center]]]

# Register groups in the middle band between the rows lie up to 130 um
# from every pair node. Hung on a pair feed, they made a star of 425 um
# whose routed wire came 60 ps slower than its estimate, and the groups
# were late at their smallest tap. Three feeds on the centre node, at the
# band's height under the two pair columns and the centre, take them
# instead. They come two nodes earlier, so clock_taps.tcl delays their
# taps to the target.
set pair_columns [lmap side {west east} {lindex [location [[[dict get $::trunk_nodes north_$side] getFirstOutput] getInst]] 0}]
foreach name {west centre east} x [linsert $pair_columns 1 $center_x] {
  set feed_net [clock_net feed_registers_middle_$name]
  place_buffer feed_registers_middle_$name $::trunk_master $x $center_y [dict get $::trunk_nodes center] $feed_net
  lappend register_feeds [list $x $center_y $feed_net]
}

proc nearest_feed {x y feeds} {
  set best {}
  foreach feed $feeds {
    set distance [expr {abs([lindex $feed 0] - $x) + abs([lindex $feed 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $feed 2]]
    }
  }
  return [lindex $best 1]
}

# One tap net for a group of sinks. Its buffer stands on the sink nearest
# the group's centre, which lies in a row, where the centre may fall on a
# macro.
proc group_tap {name iterms feeds} {
  set count [llength $iterms]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set best {}
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best -> x y
  set net [odb::dbNet_create [ord::get_db_block] clknet_core_clk_$name]
  $net setSigType CLOCK
  place_buffer $name $::tap_master $x $y [nearest_feed $x $y $feeds] $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock_trunk: %-24s %5d sinks, tap at (%.1f, %.1f)" $name $count $x $y]
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

# Clock gates within CLOCK_MACRO_REACH of each other share a tap: those of
# one macro, and of a bank's pair. Each gate gets its own delay later, so
# the builder makes no tree below these taps.
set macro_groups {}
foreach item [lsort -index 0 [lmap item $macro_gates {list [[[lindex $item 0] getInst] getName] [lindex $item 0]}]] {
  set iterm [lindex $item 1]
  lassign [location [$iterm getInst]] x y
  set joined ""
  foreach {name members} $macro_groups {
    foreach member $members {
      lassign [location [$member getInst]] member_x member_y
      if {abs($member_x - $x) + abs($member_y - $y) <= $::env(CLOCK_MACRO_REACH)} {
        set joined $name
      }
    }
  }
  if {$joined eq ""} {
    set joined macros_[expr {[dict size $macro_groups]}]
  }
  dict lappend macro_groups $joined $iterm
}
dict for {name iterms} $macro_groups {
  group_tap $name $iterms $macro_feeds
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# The registers fall into groups of about CLOCK_GROUP_SINKS by k-means on
# their places. The first seed is the register nearest the die's centre,
# and each further one the register farthest from every seed so far.
set points {}
foreach iterm $registers {
  lappend points [location [$iterm getInst]]
}
set count [expr {max(1, int(round([llength $registers] / double($::env(CLOCK_GROUP_SINKS)))))}]

# Index of the nearest centre and its distance
proc nearest {point centers} {
  lassign $point x y
  set best 0
  set best_distance Inf
  set index 0
  foreach center $centers {
    set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc farthest {points centers} {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    set distance [lindex [nearest $point $centers] 1]
    if {$distance > $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [lindex $points $best]
}

set die_center [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] $middle_y]
set centers [list [lindex $points [lindex [nearest $die_center $points] 0]]]
while {[llength $centers] < $count} {
  lappend centers [farthest $points $centers]
}

# Lloyd's passes: the members of each centre, by index into the points
proc cluster {points centers} {
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lmap center $centers {list}]
    set sums [lmap center $centers {list 0.0 0.0}]
    set index 0
    foreach point $points {
      set group [lindex [nearest $point $centers] 0]
      lassign [lindex $sums $group] sum_x sum_y
      lset sums $group [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}]]
      lset members $group end+1 $index
      incr index
    }
    set moved 0.0
    set next {}
    foreach center $centers sum $sums group $members {
      if {![llength $group]} {
        lappend next $center
        continue
      }
      set new [lmap value $sum {expr {$value / [llength $group]}}]
      set moved [expr {max($moved, abs([lindex $new 0] - [lindex $center 0]) + abs([lindex $new 1] - [lindex $center 1]))}]
      lappend next $new
    }
    set centers $next
    if {$moved < 1.0} {
      break
    }
  }
  return [list $centers $members]
}

# Seeds far out can leave a few stray registers in a group of their own.
# The smallest group's seed is dropped until every group holds at least a
# quarter of CLOCK_GROUP_SINKS.
while 1 {
  lassign [cluster $points $centers] centers members
  set sizes [lmap group $members {llength $group}]
  set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
  if {[lindex $sizes $smallest] >= $::env(CLOCK_GROUP_SINKS) / 4 || [llength $centers] == 1} {
    break
  }
  set centers [lreplace $centers $smallest $smallest]
}

set register_nets {}
foreach group $members {
  if {[llength $group]} {
    lappend register_nets [group_tap registers_[llength $register_nets] \
      [lmap member $group {lindex $registers $member}] $register_feeds]
  }
}

# A clock gate of registers (the buffer's write columns, 512 registers
# each) gets a tap of its own from the nearest register feed, like a
# register group, so that clock_taps.tcl balances the registers behind it
# with the others. The tree builder makes a tree below the gate's output:
# it builds only on the nets that it is given, and a gated net left out
# keeps one driver for all its registers.
# The gate's output net takes a plain name, so that the builder's list of
# nets, a string split at spaces, holds no escaped name of the RTL's
# generate blocks.
set gate_nets {}
foreach iterm $register_gates {
  set inst [$iterm getInst]
  set name gated_[llength $gate_nets]
  group_tap $name [list $iterm] $register_feeds
  set net [[$inst findITerm GCLK] getNet]
  if {![$net rename clknet_core_clk_${name}_gclk]} {
    error "clock_trunk: the output net of [$inst getName] cannot be renamed"
  }
  puts "clock_trunk: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] registers on [$net getName]"
  lappend gate_nets $net
}
puts "clock_trunk: [llength $gate_nets] register clock gates with a tap and a tree of their own"

# The tree builder makes a tree below each register tap and each register
# clock gate, and only there
set gate_net_names [lmap net $gate_nets {$net getName}]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

# The ring clock gets a trunk of the same shape: from its port down the
# west column and along the middle to a centre node, a node for each row
# and each pair of partitions, and a tap in the row channel at the corner
# of each partition's west edge. The tap's net to the ring_clk pin runs up
# the side channel with the signal nets, since the clock layers over the
# partitions have no room for it. The top's ring registers hang on a tap of
# their own, behind as many nodes as a partition pin, and the tree builder
# makes only their tree.
proc ring_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_ring_clk_$name]
  $net setSigType CLOCK
  lappend ::clock_trunk_nets $net
  return $net
}

proc ring_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clkbuf_ring_clk_$name]
  set x [expr {$x - [$master getWidth] / 2.0 / [$block getDbUnitsPerMicron]}]
  $inst setLocation [um [expr {round($x / 0.054) * 0.054}]] [um [expr {round($y / 0.27) * 0.27}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::clock_trunk_cells $inst
  return $inst
}

set ring_port [$block findBTerm ring_clk]
set ring_port_net [$ring_port getNet]
set ring_pins {north {} south {}}
set ring_registers {}
foreach iterm [$ring_port_net getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    lassign [location $iterm] x y
    dict lappend ring_pins [expr {$y > $middle_y ? "north" : "south"}] [list $x $y $iterm]
  } else {
    lappend ring_registers $iterm
  }
}
dict for {row pins} $ring_pins {
  if {[llength $pins] != 4} {
    error "clock_trunk: [llength $pins] ring_clk partition pins in the $row row, 4 expected"
  }
  dict set ring_pins $row [lsort -real -index 0 $pins]
}
if {![llength $ring_registers]} {
  error "clock_trunk: no ring_clk register at the top"
}

set ring_offset $::env(CLOCK_RING_OFFSET)
set ring_box [[lindex [$ring_port getBPins] 0] getBBox]
set ring_port_y [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $dbu}]
# The centre lies midway between the ring pins, which stand on the
# partitions' west edges, so that every pair is equally far from it
set ring_center_x 0.0
dict for {row pins} $ring_pins {
  foreach pin $pins {
    set ring_center_x [expr {$ring_center_x + [lindex $pin 0] / 8.0}]
  }
}
set ring_center_y $center_y

# Entry, down the west column, then along the middle, in spans of at most
# CLOCK_TRUNK_SPAN
set points [list [list $entry_x $ring_port_y] [list $entry_x $ring_center_y] [list $ring_center_x $ring_center_y]]
set source [ring_net entry]
ring_buffer entry $::trunk_master $entry_x $ring_port_y $ring_port_net $source
set node 0
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set spans [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPAN))))}]
  for {set index 1} {$index <= $spans} {incr index} {
    set x [expr {$x0 + $index * ($x1 - $x0) / $spans}]
    set y [expr {$y0 + $index * ($y1 - $y0) / $spans}]
    set net [ring_net run_[incr node]]
    ring_buffer run_$node $::trunk_master $x $y $source $net
    set source $net
  }
}
set ring_center $source

# Rows, pairs and taps. The row nodes stand on the core clock's branch
# lines, CLOCK_RING_OFFSET further inward, and the taps west of the pins.
dict for {row pins} $ring_pins {
  set y [expr {[dict get $branch_y $row] + [inward $row $ring_offset]}]
  set row_net [ring_net $row]
  ring_buffer $row $::trunk_master $ring_center_x $y $ring_center $row_net
  foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set pair_x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
    set pair_net [ring_net ${row}_$side]
    ring_buffer ${row}_$side $::trunk_master $pair_x $y $row_net $pair_net
    foreach pin $pair {
      lassign $pin x pin_y iterm
      set partition [[$iterm getInst] getName]
      set box [[$iterm getInst] getBBox]
      set edge_y [expr {($row eq "north" ? [$box yMin] : [$box yMax]) / double($dbu)}]
      set tap_net [ring_net tap_$partition]
      ring_buffer tap_$partition $::tap_master [expr {$x - $tap_offset}] [expr {$edge_y + [inward $row $tap_offset]}] \
        $pair_net $tap_net
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}

# The registers' tap stands on the register nearest their centre, behind
# two feed nodes, as many as the row and pair nodes ahead of a partition's
# tap.
set sum_x 0.0
set sum_y 0.0
foreach iterm $ring_registers {
  lassign [location $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set mean_x [expr {$sum_x / [llength $ring_registers]}]
set mean_y [expr {$sum_y / [llength $ring_registers]}]
set nearest {}
foreach iterm $ring_registers {
  lassign [location $iterm] x y
  set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $x $y]
  }
}
lassign $nearest distance tap_x tap_y
set feed_net [ring_net feed_registers]
ring_buffer feed_registers $::trunk_master $ring_center_x [expr {$ring_center_y + 2 * $ring_offset}] $ring_center $feed_net
set feed2_net [ring_net feed_registers_2]
ring_buffer feed_registers_2 $::trunk_master $tap_x [expr {$ring_center_y + 2 * $ring_offset}] $feed_net $feed2_net
set ring_register_net [odb::dbNet_create $block clknet_ring_clk_registers]
$ring_register_net setSigType CLOCK
ring_buffer registers $::tap_master $tap_x $tap_y $feed2_net $ring_register_net
foreach iterm $ring_registers {
  $iterm disconnect
  $iterm connect $ring_register_net
}
puts [format "clock_trunk: ring_clk trunk to 8 partition pins and a tap for %d registers at (%.1f, %.1f)" \
  [llength $ring_registers] $tap_x $tap_y]

append ::env(CTS_ARGS) " -clk_nets {$register_nets $gate_net_names clknet_ring_clk_registers}"

# ----------------------------------------------------------------------------
# Legalized and fixed
# ----------------------------------------------------------------------------

# The trunk's cells are legalized where they were put and then fixed, so
# that the legalization after the tree leaves them there.
set placed [lmap inst $::clock_trunk_cells {$inst getLocation}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set moved 0.0
foreach inst $::clock_trunk_cells location $placed {
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu))}]
  $inst setPlacementStatus FIRM
}
puts [format "clock_trunk: trunk cells legalized, %.1f um at most from their places" $moved]

# ----------------------------------------------------------------------------
# Rule and layers
# ----------------------------------------------------------------------------

# Twice the width and spacing on the trunk's layers, the default on the
# others. Clock nets that drive buffers, the trunk's among them, are routed
# on the trunk's layers only.
set tech [ord::get_db_tech]
set trunk_layers [list $::env(CLOCK_TRUNK_ACROSS) $::env(CLOCK_TRUNK_ALONG)]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set scale [expr {[$layer getName] in $trunk_layers ? $::env(CLOCK_TRUNK_WIDTH) : 1}]
  lappend widths [$layer getName] [expr {$scale * [$layer getWidth] / double($dbu)}]
  lappend spacings [$layer getName] [expr {$scale * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name $::env(CLOCK_TRUNK_RULE) -width $widths -spacing $spacings
set rule [$block findNonDefaultRule $::env(CLOCK_TRUNK_RULE)]
foreach net $::clock_trunk_nets {
  $net setNonDefaultRule $rule
}
set layers [lsort -integer [lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]]
$block setMinLayerForClock [lindex $layers 0]
$block setMaxLayerForClock [lindex $layers 1]
puts "clock_trunk: [llength $::clock_trunk_cells] trunk buffers on [llength $::clock_trunk_nets] nets, rule $::env(CLOCK_TRUNK_RULE)"
