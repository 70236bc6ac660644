# ============================================================================
# scan_flush_write.tcl : netlist of a placed or routed database
# ============================================================================

# Arguments come by environment: SCAN_FLUSH_DB in, SCAN_FLUSH_NETLIST out.
read_db $::env(SCAN_FLUSH_DB)
write_verilog $::env(SCAN_FLUSH_NETLIST)
