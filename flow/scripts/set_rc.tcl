# ============================================================================
# set_rc.tcl : layer parasitics for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. Trees are built on M5,
# which has 19, so the estimate would add about 150 ps of insertion.
set_wire_rc -clock -layer M5
