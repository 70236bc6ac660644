# ============================================================================
# floorplan.tcl : partition pins and M6 reservation
# ============================================================================

# M5 supply straps of pdn.tcl, as offsets within their pitch
set ::strap_pitch 5.4
set ::m5_straps {{0.252 0.66}}
source $::env(FLOW_SCRIPTS)/pins.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South edge: the MAC, receive to the west and transmit to the east
pin_group bottom 0.04 0.46 {rx_rst_n mac_rx_valid mac_rx_ctrl* mac_rx_data*} rx_clk
pin_group bottom 0.54 0.96 {tx_rst_n mac_tx_ready mac_tx_valid mac_tx_ctrl* mac_tx_data*} tx_clk

# North edge: enqueue to the west and dequeue to the east of the clock
pin_group top 0.02 0.46 {enq_valid enq_first enq_last enq_drop enq_ready enq_bytes* enq_dest* enq_bin* enq_data*}
pin_group top 0.46 0.54 {core_rst_n cyc_rx_start cyc_rx_bin* cyc_tx_bin* cyc_tx_open scan_en scan_in* scan_out*} core_clk
pin_group top 0.54 0.98 {deq_data* deq_valid deq_last deq_bytes* deq_bin* deq_credit}

# Ring: in on the west edge and out on the east edge, so that the nodes
# chain along a row
pin_group left 0.40 0.60 {ring_rst_n ring_in_valid ring_in_data*} ring_clk
pin_group right 0.40 0.60 {ring_out_valid ring_out_data*}

# ----------------------------------------------------------------------------
# M6 reserved for the top
# ----------------------------------------------------------------------------

# A third of the M6 tracks (horizontal, 1,063 over the outline) is kept
# free for the top's cell buses to the far ports, in one band between each
# pair of supply straps. A band of 30 track pitches plus a wire width and
# two spacings (2.016 um) holds exactly 30 free tracks wherever it falls on
# the track grid, so the 12 bands leave 360 tracks to the top.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[[ord::get_db] getTech] findLayer M6]
set band_pitch  5.4
set band_height 2.016
set reserved 0
for {set y [expr {$::core_y + 2.7}]} {$y + $band_height < $::die_height} {set y [expr {$y + $band_pitch}]} {
  odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] \
    [[$block getDieArea] dx] [expr {round(($y + $band_height) * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved M6 bands reserved for the top"
