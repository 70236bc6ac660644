# ============================================================================
# write_views.tcl : netlist and estimated SPEF of a placed level
# ============================================================================

# Flat timing wants the final netlists and SPEF. Before routing, these
# views from the placed database stand in, with wire estimates.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl

# The partition's timing model is not needed for wires, and may not exist yet
foreach lib $::env(SLOW_LIB_FILES) {
  if {![string match cqf_port_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_db $::env(OWN_DB)
source $::env(SET_RC_TCL)

file mkdir [file dirname $::env(OWN_VIEW)]
write_verilog -remove_cells [find_physical_only_masters] $::env(OWN_VIEW).v
estimate_parasitics -placement -spef_file $::env(OWN_VIEW).spef
