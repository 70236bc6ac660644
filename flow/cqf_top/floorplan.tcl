# ============================================================================
# floorplan.tcl : top macro placement and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Instances of one master, in the natural order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros sit on the placement grid, 0.054 um by 0.27 um.
proc place {inst x y orientation} {
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Four partitions along each long edge, the north row mirrored (MX) so that
# every partition has its MAC pins on the die edge and its cell-bus pins
# towards the banks. The west column holds the timer, the ring node and the
# clock entry.
set west_column  40.0
set port_channel 8.0
lassign [size_of cqf_port] port_width port_height

set ports [instances_of cqf_port]
if {[llength $ports] != 8} {
  error "floorplan: [llength $ports] partitions, 8 expected"
}
foreach inst $ports {
  if {![regexp {u_port([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected partition [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$core_left + $west_column + $column * ($port_width + $port_channel)}]
  if {$index < 4} {
    place $inst $x [expr {$core_top - $port_height}] MX
  } else {
    place $inst $x $core_bottom R0
  }
}
set row_left  [expr {$core_left + $west_column}]
set row_right [expr {$row_left + 4 * $port_width + 3 * $port_channel}]
set row_center [expr {($row_left + $row_right) / 2}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank b is a pair of 256x256 macros, the left one mirrored (MY), so that
# both pin edges face a 24 um channel that holds the bank's address and data
# fanout. Banks 0 to 3 form the north row and 4 to 7 the south row, west to
# east, centred under the partitions. Banks stand 2 um apart, inside their
# halos, so that no row is left between them: cells packed in the 2 um of
# row that a 4 um gap kept could not be legalized after the clock tree.
#
# The 1,024 data wires of a bank enter its channel, which at 16 um had about
# 730 vertical tracks. The channels between the partition and bank rows are
# 33.6 um, 12 um plus two pitches of the M6 supply straps, so that the
# turned free lists keep their place on those straps.
set row_channel  33.6
set bank_channel 24.0
set bank_gap     2.0
lassign [size_of fakeram7_256x256] ram_width ram_height
set bank_width [expr {2 * $ram_width + $bank_channel}]
set bank_row_left [expr {$row_center - (4 * $bank_width + 3 * $bank_gap) / 2}]
set north_banks [expr {$core_top - $port_height - $row_channel - $ram_height}]
set south_banks [expr {$core_bottom + $port_height + $row_channel}]

set rams [instances_of fakeram7_256x256]
if {[llength $rams] != 16} {
  error "floorplan: [llength $rams] bank macros, 16 expected"
}
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$bank_row_left + ($bank % 4) * ($bank_width + $bank_gap)}]
  set y [expr {$bank < 4 ? $north_banks : $south_banks}]
  place [lindex $rams [expr {2 * $bank}]] $x $y MY
  place [lindex $rams [expr {2 * $bank + 1}]] [expr {$x + $ram_width + $bank_channel}] $y R0
}

# Global placement kept the read and write trees in the bank channels,
# where the macros leave M2 and M4 to the pins alone, and about half of the
# global-route overflow lay there (run top-15). Soft blockages keep global
# placement out of the channels; legalization and repair may still use them.
for {set bank 0} {$bank < 8} {incr bank} {
  set x [expr {$bank_row_left + ($bank % 4) * ($bank_width + $bank_gap) + $ram_width}]
  set y [expr {$bank < 4 ? $north_banks : $south_banks}]
  set blockage [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $bank_channel) * $dbu)}] [expr {round(($y + $ram_height) * $dbu)}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# Free lists lie on their sides in two rows, pins towards the spine's
# centre line: R90 turns the pin edge south in the upper row, R270 north in
# the lower row. Each row holds the free lists of the four banks above or
# below it, two at each end.
#
# Link RAMs stand upright in the band between the two rows, in pairs whose
# pin edges face a shared channel (MY, then R0), west to east banks 0 and 4,
# 1 and 5, 2 and 6, 3 and 7. On their sides, the global router's pin access
# found no access point for rdata_out[0] (DRT-0073): that pin lies 0.048 um
# from the macro's corner, and turned, the M4 via enclosure has no room
# there. The free lists' corner pin lies 0.096 um in and is reached.
set spine_gap    4.0
set macro_gap    4.0
set link_channel 10.0
set link_gap     6.0
set links [instances_of fakeregfile_128x64]
set frees [instances_of fakeregfile_64x64]
if {[llength $links] != 8 || [llength $frees] != 8} {
  error "floorplan: [llength $links] link RAMs and [llength $frees] free lists, 8 each expected"
}
lassign [size_of fakeregfile_128x64] link_width link_length
lassign [size_of fakeregfile_64x64] free_width free_length

set upper_row [expr {$north_banks - $spine_gap - $free_width}]
set lower_row [expr {$south_banks + $ram_height + $spine_gap}]
foreach {row first orientation y} [list upper 0 R90 $upper_row lower 4 R270 $lower_row] {
  set half [expr {2 * $link_length + 2 * $free_length + 3.5 * $macro_gap}]
  set x [expr {$row_center - $half}]
  foreach offset {0 1} {
    place [lindex $frees [expr {$first + $offset}]] $x $y $orientation
    set x [expr {$x + $free_length + $macro_gap}]
  }
  set x [expr {$row_center + $half - 2 * $free_length - $macro_gap}]
  foreach offset {2 3} {
    place [lindex $frees [expr {$first + $offset}]] $x $y $orientation
    set x [expr {$x + $free_length + $macro_gap}]
  }
}

# A turned free list has its M4 pins, 0.024 um squares, on a horizontal
# edge, where each is reached only by a via up to M5 as wide as the pin.
# Where the pins' centres missed the M5 tracks, the access vias fell
# between tracks and the detailed router found no path from them
# (DRT-0255, run top-07). Each free list therefore moves along its row, by
# less than half a track pitch, until its pins' centres lie on M5 tracks
# (0.012 um plus a multiple of 0.048 um).
proc center_pins_on_m5 {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set pitch  [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set shift  [expr {$offset + round(double($center - $offset) / $pitch) * $pitch - $center}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus LOCKED
  puts [format "floorplan: %s moved %+.3f um to put its pins on M5 tracks" \
    [$inst getName] [expr {double($shift) / $dbu}]]
}

foreach inst $frees {
  center_pins_on_m5 $inst
}

set band_bottom [expr {$lower_row + $free_width}]
set band_top    $upper_row
if {$band_top - $band_bottom < $link_length + 4.0} {
  error "floorplan: spine band of [expr {$band_top - $band_bottom}] um is too low for upright link RAMs"
}
set link_y [expr {($band_bottom + $band_top - $link_length) / 2}]
set pair_width [expr {2 * $link_width + $link_channel}]
set x [expr {$row_center - (4 * $pair_width + 3 * $link_gap) / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  place [lindex $links $pair] $x $link_y MY
  place [lindex $links [expr {$pair + 4}]] [expr {$x + $link_width + $link_channel}] $link_y R0
  set x [expr {$x + $pair_width + $link_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# M5 supply straps of pdn.tcl, as offsets within their pitch
set ::strap_pitch 10.8
set ::m5_straps {{0.25 0.67}}
source $::env(FLOW_SCRIPTS)/pins.tcl

# MAC pins face their partition's pins across the edge gap: same layer and
# same x, so each is one short straight wire.
foreach inst $ports {
  regexp {u_port([0-7])$} [$inst getName] -> index
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(mac_|rx_|tx_)} $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    edge_pin [regsub {^(mac_)?} $pin "mac${index}_"] $edge $layer $x
  }
}

# West edge: ring, scan, resets, clock and time from south to north
pin_group left 0.04 0.18 {ring_out_valid ring_out_data*}
pin_group left 0.18 0.32 {scan_out*}
pin_group left 0.32 0.46 {scan_en scan_in*}
pin_group left 0.46 0.54 {core_rst_n} core_clk
pin_group left 0.54 0.82 {time_ns*}
pin_group left 0.82 0.96 {ring_rst_n ring_in_valid ring_in_data*} ring_clk
