# ============================================================================
# wire_repair.tcl : long wires buffered after the resize step
# ============================================================================

# The stock repair sets no wire length, so a register that fans out across
# the die kept one strong buffer and about 1,000 ps of wire (run top-12).
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM) -verbose
