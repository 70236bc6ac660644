# ============================================================================
# eco_extract.tcl : parasitics of a routed database for the ECO
# ============================================================================

# extract_parasitics rewrites the wires that it reads, so it runs here in a
# session of its own, on a written copy, and never where the ECO writes.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
