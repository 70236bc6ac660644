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
# 33.6 um, 12 um plus two pitches of the M6 supply straps, a width kept
# from the time when the free lists lay on their sides under those straps.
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

# The link RAMs and free lists stand upright in the band between the two
# bank rows, in pairs whose pin edges face a shared channel (MY, then R0):
# the link RAMs in the centre, west to east banks 0 and 4, 1 and 5, 2 and 6,
# 3 and 7, and the free lists in two pairs at each end, banks 0 and 4, 1
# and 5 to the west, 2 and 6, 3 and 7 to the east. Upright, a macro's M4
# pins lie on a vertical edge and each leaves it along its own M4 track.
#
# On their sides, the link RAMs' pin access found no access point for
# rdata_out[0] (DRT-0073): that pin lies 0.048 um from the macro's corner,
# and turned, the M4 via enclosure has no room there. The free lists lay
# on their sides in two rows until run top-35, pins towards the spine's
# centre line; there every M4 pin, 0.096 um from the next on a horizontal
# edge, could leave only by a via up to M5, and 12,000 of the 18,053
# detailed-route violations left after two iterations (run top-34, M4
# end-of-line keep-out and spacing most of them) lay within 5 um of those
# two pin edges.
set link_channel 10.0
set link_gap     6.0
set links [instances_of fakeregfile_128x64]
set frees [instances_of fakeregfile_64x64]
if {[llength $links] != 8 || [llength $frees] != 8} {
  error "floorplan: [llength $links] link RAMs and [llength $frees] free lists, 8 each expected"
}
lassign [size_of fakeregfile_128x64] link_width link_length
lassign [size_of fakeregfile_64x64] free_width free_length
set band_bottom [expr {$south_banks + $ram_height}]
set band_top    $north_banks
if {$band_top - $band_bottom < $link_length + 8.0} {
  error "floorplan: spine band of [expr {$band_top - $band_bottom}] um is too low for upright link RAMs"
}
set link_y [expr {round(($band_bottom + $band_top - $link_length) / 2 / 0.27) * 0.27}]
# The free lists' pins have the link RAMs' offsets from the macro's lower
# edge; 2.16 um is a multiple of both the row height and the M4 pitch, so
# the free lists' pins fall on the same M4 tracks as the link RAMs'.
set free_y [expr {$link_y + 2.16}]
set pair_width [expr {2 * $link_width + $link_channel}]
set x [expr {$row_center - (4 * $pair_width + 3 * $link_gap) / 2}]
set links_left $x
for {set pair 0} {$pair < 4} {incr pair} {
  place [lindex $links $pair] $x $link_y MY
  place [lindex $links [expr {$pair + 4}]] [expr {$x + $link_width + $link_channel}] $link_y R0
  set x [expr {$x + $pair_width + $link_gap}]
}
set links_right [expr {$x - $link_gap}]
set free_pair [expr {2 * $free_width + $link_channel}]
foreach {pair x} [list     0 [expr {$links_left - 2 * ($free_pair + $link_gap)}]     1 [expr {$links_left - $free_pair - $link_gap}]     2 [expr {$links_right + $link_gap}]     3 [expr {$links_right + $free_pair + 2 * $link_gap}]] {
  place [lindex $frees $pair] $x $free_y MY
  place [lindex $frees [expr {$pair + 4}]] [expr {$x + $free_width + $link_channel}] $free_y R0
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
