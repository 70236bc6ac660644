# ============================================================================
# shift.sdc : cqf_top scan shift mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name mac${port}_rx_clk -period 10000 [get_ports mac${port}_rx_clk]
  create_clock -name mac${port}_tx_clk -period 10000 [get_ports mac${port}_tx_clk]
}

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

# Transmit control bits 2 (ERR) and 7:6 leave every partition tied low, so
# its timing model has no arc to them and the MAC ports would be endpoints
# without a path.
set_case_analysis 0 [get_pins {u_port*/mac_tx_ctrl[2] u_port*/mac_tx_ctrl[6] u_port*/mac_tx_ctrl[7]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chain 4N+d is chain d of u_portN (core, rx, tx, ring), 32 and 33 are the
# top's core_clk chains and 34 its ring_clk chain. The tester gets 40% of
# the shift period on each side.
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
for {set chain 0} {$chain < 35} {incr chain} {
  if {$chain >= 32} {
    set clock [expr {$chain == 34 ? $ring : $core}]
  } else {
    set port [expr {$chain / 4}]
    set clock [lindex [list $core [list -clock mac${port}_rx_clk] [list -clock mac${port}_tx_clk] $ring] [expr {$chain % 4}]]
  }
  set_input_delay  {*}$clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Held by the tester during shift. They keep their clocks and the same 40%.
set_input_delay {*}$core -max 4000 [get_ports time_ns*]
set_input_delay {*}$core -min 0    [get_ports time_ns*]

for {set port 0} {$port < 8} {incr port} {
  set rx [at_mean_arrival mac${port}_rx_clk]
  set rx_inputs [get_ports "mac${port}_rx_valid mac${port}_rx_data* mac${port}_rx_ctrl*"]
  set_input_delay {*}$rx -max 4000 $rx_inputs
  set_input_delay {*}$rx -min 0    $rx_inputs

  set tx [at_mean_arrival mac${port}_tx_clk]
  set tx_outputs [get_ports "mac${port}_tx_valid mac${port}_tx_data* mac${port}_tx_ctrl*"]
  set_input_delay  {*}$tx -max 4000 [get_ports mac${port}_tx_ready]
  set_input_delay  {*}$tx -min 0    [get_ports mac${port}_tx_ready]
  set_output_delay {*}$tx -max 4000 $tx_outputs
  set_output_delay {*}$tx -min 0    $tx_outputs
}

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Every reset input reaches only the reset synchronizers of its domain. The
# bound is the functional one, and a hold check has no meaning on them.
set resets [get_ports {core_rst_n ring_rst_n mac*_rx_rst_n mac*_tx_rst_n}]
set_max_delay 1111 -from $resets
set_false_path -hold -from $resets ;# asynchronous inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Ring handshake in the top's node, asynchronous in shift mode too, with
# the functional bound of one core period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous clocks
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous clocks
