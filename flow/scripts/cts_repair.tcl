# ============================================================================
# cts_repair.tcl : timing repair on the built clock tree
# ============================================================================

# The stock step repairs before the SDC sees the tree, which leaves the port
# budgets on ideal clocks. The SDC is read again with propagated clocks, so
# the budgets follow the tree's arrivals. SDC_FILE is unset by now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

if {![info exists ::env(CTS_REPAIR_SETUP)] || $::env(CTS_REPAIR_SETUP)} {
  repair_timing_helper -setup
}

# Hold repair buffers the first net of a path that it may change, which on
# an input is the port net. The nets of HOLD_INSIDE_INPUTS are kept as they
# are, so their delay goes after the input buffer. The flag stays in the
# database for the repair after global routing.
if {[info exists ::env(HOLD_INSIDE_INPUTS)]} {
  foreach port [get_ports $::env(HOLD_INSIDE_INPUTS)] {
    [[[ord::get_db_block] findBTerm [get_name $port]] getNet] setDoNotTouch 1
  }
  puts "cts_repair: [llength [get_ports $::env(HOLD_INSIDE_INPUTS)]] input nets kept free of hold cells"
}

# Hold repair may use the kit's hold buffers, which give three times the
# delay of a BUFx2 for their area. The platform bars them with every *xp*
# cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold -max_buffer_percent 30

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
puts "cts_repair: placement violations [check_placement -verbose]"
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
