# ============================================================================
# func.sdc : cqf_port functional mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111   [get_ports core_clk]
create_clock -name rx_clk   -period 2559.7 [get_ports rx_clk]
create_clock -name tx_clk   -period 2560   [get_ports tx_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]

set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 300  [get_clocks ring_clk]
set_clock_uncertainty -hold  8    [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is 0 in functional mode. The flow sets FLOW_SCAN_FREE to time it
# free instead, so that its hold repair also covers the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Functional: scan flops take D
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The clock ports get one too, except while the partition's timing model is
# written, which would count it into every arc (1.08 ns before the tree).
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk tx_clk ring_clk}]
}

# ----------------------------------------------------------------------------
# core_clk: cell buses, schedule and core reset
# ----------------------------------------------------------------------------

# Both cell buses are registered at both ends. The partition side gets 25%
# of the period (278 ps), the top side with its 460 um to the spine 75%.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {enq_ready deq_valid deq_data* deq_last deq_bytes* deq_bin* cyc_*}]
set core_outputs [get_ports {enq_valid enq_data* enq_first enq_last enq_bytes* enq_dest* enq_bin* enq_drop deq_credit}]
set_input_delay  {*}$core -max 833 $core_inputs
set_input_delay  {*}$core -min 0   $core_inputs
set_output_delay {*}$core -max 833 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# core_rst_n comes from the top's synchronizer in the west column.
set_input_delay  {*}$core -max 555 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0   [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# rx_clk and tx_clk: MAC
# ----------------------------------------------------------------------------

# The specification's 1,020 ps at the top pins, plus 10 ps for the top's
# wire across the channel, since the pins face their MAC pins. The MAC
# ports count from the clock pin, where the top refers its MAC pins, so
# the partition pads its own inputs for hold across its tree.
set rx_pin [list -clock rx_clk]
set mac_rx_inputs [get_ports {mac_rx_valid mac_rx_data* mac_rx_ctrl*}]
set_input_delay  {*}$rx_pin -max 1030 $mac_rx_inputs
set_input_delay  {*}$rx_pin -min 0    $mac_rx_inputs

set tx_pin [list -clock tx_clk]
set mac_tx_outputs [get_ports {mac_tx_valid mac_tx_data* mac_tx_ctrl*}]
set_input_delay  {*}$tx_pin -max 1030 [get_ports mac_tx_ready]
set_input_delay  {*}$tx_pin -min 0    [get_ports mac_tx_ready]
set_output_delay {*}$tx_pin -max 1030 $mac_tx_outputs
set_output_delay {*}$tx_pin -min 0    $mac_tx_outputs

# ----------------------------------------------------------------------------
# ring_clk: ring
# ----------------------------------------------------------------------------

# Node to node on the ring, half the period on each side.
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain d runs on its own clock: 0 core_clk, 1 rx_clk, 2 tx_clk, 3 ring_clk.
# The chains do not shift in this mode, and the ports get half a period.
set rx [at_mean_arrival rx_clk]
set tx [at_mean_arrival tx_clk]
set scan_clocks {core 555 rx 1280 tx 1280 ring 5000}
set chain 0
foreach {clock budget} $scan_clocks {
  set_input_delay  {*}[set $clock] -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}[set $clock] -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[set $clock] -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[set $clock] -min 0       [get_ports "scan_out\[$chain\]"]
  incr chain
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rx_rst_n and tx_rst_n are asynchronous and only reach the reset
# synchronizers of their domains. The bound keeps the two stages' release
# within one core period, and a hold check has no meaning on them.
set_max_delay 1111 -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}] ;# asynchronous inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing goes through two synchronizer stages or is qualified by
# one, so a bound of one core period keeps Gray codes and held words
# intact. A hold check has no meaning between asynchronous clocks.

# Receive FIFO: write pointer and words into core_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk] ;# asynchronous clocks

# Receive FIFO: read pointer back into rx_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk] ;# asynchronous clocks

# Transmit FIFO pointer and words, gate open level
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk] ;# asynchronous clocks

# Transmit FIFO: read pointer back into core_clk
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk] ;# asynchronous clocks

# Ring handshake: request toggle, held address and data
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous clocks

# Ring handshake: acknowledge toggle, held read data
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous clocks
