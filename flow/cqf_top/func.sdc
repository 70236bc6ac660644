# ============================================================================
# func.sdc : cqf_top functional mode (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name mac${port}_rx_clk -period 2559.7 [get_ports mac${port}_rx_clk]
  create_clock -name mac${port}_tx_clk -period 2560   [get_ports mac${port}_tx_clk]
}

set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -setup 76.8 [get_clocks {mac*_rx_clk mac*_tx_clk}]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The clock ports get one too, except while the hand-off timing model is
# written, which would count it into every arc.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk mac*_rx_clk mac*_tx_clk}]
}

# ----------------------------------------------------------------------------
# core_clk: chip timer
# ----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 500 [get_ports time_ns*]
set_input_delay {*}$core -min 0   [get_ports time_ns*]

# ----------------------------------------------------------------------------
# macN_rx_clk and macN_tx_clk: MAC
# ----------------------------------------------------------------------------

# The specification's 1,020 ps (40%) on both sides of every MAC pin
for {set port 0} {$port < 8} {incr port} {
  set rx [at_mean_arrival mac${port}_rx_clk]
  set rx_inputs [get_ports "mac${port}_rx_valid mac${port}_rx_data* mac${port}_rx_ctrl*"]
  set_input_delay {*}$rx -max 1020 $rx_inputs
  set_input_delay {*}$rx -min 0    $rx_inputs

  set tx [at_mean_arrival mac${port}_tx_clk]
  set tx_outputs [get_ports "mac${port}_tx_valid mac${port}_tx_data* mac${port}_tx_ctrl*"]
  set_input_delay  {*}$tx -max 1020 [get_ports mac${port}_tx_ready]
  set_input_delay  {*}$tx -min 0    [get_ports mac${port}_tx_ready]
  set_output_delay {*}$tx -max 1020 $tx_outputs
  set_output_delay {*}$tx -min 0    $tx_outputs
}

# ----------------------------------------------------------------------------
# ring_clk: ring
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 4500 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 4N+d is chain d of u_portN (core, rx, tx, ring), 32 and 33 are the
# top's core_clk chains and 34 its ring_clk chain. The chains do not shift
# in this mode, so nothing reaches the chains through scan_in or leaves by
# scan_out. The core_clk chains' ports get a tenth of the period, which
# keeps them timed without asking an east partition's chain to cross the
# die in half a cycle.
for {set chain 0} {$chain < 35} {incr chain} {
  if {$chain >= 32} {
    lassign [expr {$chain == 34 ? [list $ring 5000] : [list $core 111]}] clock budget
  } else {
    set port [expr {$chain / 4}]
    lassign [lindex [list [list $core 111] [list [list -clock mac${port}_rx_clk] 1280] \
      [list [list -clock mac${port}_tx_clk] 1280] [list $ring 5000]] [expr {$chain % 4}]] clock budget
  }
  set_input_delay  {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Every reset input is asynchronous and reaches only the reset
# synchronizers of its domain, here or in a partition. The bound keeps the
# two stages' release within one core period of each other, and a hold
# check has no meaning on them.
set resets [get_ports {core_rst_n ring_rst_n mac*_rx_rst_n mac*_tx_rst_n}]
set_max_delay 1111 -from $resets
set_false_path -hold -from $resets ;# asynchronous inputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Ring handshake in the top's node: request and acknowledge toggles through
# two stages, address and data held until the toggle has crossed. A bound
# of one core period keeps them in order. A hold check has no meaning
# between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# asynchronous clocks
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# asynchronous clocks
