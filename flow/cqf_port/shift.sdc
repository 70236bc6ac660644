# ============================================================================
# shift.sdc : cqf_port scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]
create_clock -name tx_clk   -period 10000 [get_ports tx_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain d runs on its own clock: 0 core_clk, 1 rx_clk, 2 tx_clk, 3 ring_clk.
# The tester gets 40% of the shift period on each side.
set core [at_mean_arrival core_clk]
set rx   [at_mean_arrival rx_clk]
set tx   [at_mean_arrival tx_clk]
set ring [at_mean_arrival ring_clk]
set scan_clocks {core rx tx ring}
for {set chain 0} {$chain < 4} {incr chain} {
  set clock [set [lindex $scan_clocks $chain]]
  set_input_delay  {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Held by the tester during shift. They keep their clocks and the same 40%.
set core_inputs  [get_ports {core_rst_n enq_ready deq_valid deq_data* deq_last deq_bytes* deq_bin* cyc_*}]
set core_outputs [get_ports {enq_valid enq_data* enq_first enq_last enq_bytes* enq_dest* enq_bin* enq_drop deq_credit}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# The MAC ports count from the clock pin, as in functional mode
set mac_rx_inputs [get_ports {mac_rx_valid mac_rx_data* mac_rx_ctrl*}]
set_input_delay  -clock rx_clk -max 4000 $mac_rx_inputs
set_input_delay  -clock rx_clk -min 0    $mac_rx_inputs

set mac_tx_outputs [get_ports {mac_tx_valid mac_tx_data* mac_tx_ctrl*}]
set_input_delay  -clock tx_clk -max 4000 [get_ports mac_tx_ready]
set_input_delay  -clock tx_clk -min 0    [get_ports mac_tx_ready]
set_output_delay -clock tx_clk -max 4000 $mac_tx_outputs
set_output_delay -clock tx_clk -min 0    $mac_tx_outputs

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rx_rst_n and tx_rst_n only reach the reset synchronizers of their
# domains. The bound keeps the two stages' release within one core
# period, as in functional mode, and a hold check has no meaning on them.
set_max_delay 1111 -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}] ;# asynchronous inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift mode, and the crossings keep the
# functional bound of one core period without a hold check.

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
